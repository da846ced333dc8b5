rtl/crc_pkg.sv
rtl/clock_gate.sv
rtl/retry_ram.sv
rtl/retry_buffer.sv
rtl/tx_staging.sv
rtl/tx_packer.sv
rtl/crc_gen.sv
rtl/tx_egress.sv
rtl/rx_ingress.sv
rtl/crc_check.sv
rtl/rx_unpacker.sv
rtl/replay_ctrl.sv
rtl/link_credit.sv
rtl/reg_block.sv
rtl/cxl_link.sv
+define+BULLDOG_LL_B1
