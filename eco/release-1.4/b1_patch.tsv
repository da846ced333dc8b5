# B1 counter freeze, in B0's spare cells. Nets named b1_* are new; the others are B0's.
# Each group takes its cells from the nearest cluster that holds all its kinds, nearest to the centre
# of the group's anchor cells. The register slave's flops hold the complement on QN, so that
# u_reg_block._0021_ is held_address[2] inverted; net101991 is held_strobe[0] inverted, and
# net103140 the register reset, both buffered.
# group	kind	function	pins	anchor
write	nor2	write byte: held_address[2] and held_strobe[0]	A=u_reg_block._0021_ B=net101991 Y=b1_write_byte	u_reg_block.held_address[2]$_DFFE_PP_ u_reg_block.held_strobe[0]$_DFFE_PP_
write	nand2	write address bits 4:3 not zero	A=u_reg_block._0022_ B=u_reg_block._0023_ Y=b1_write_low_n	u_reg_block.held_address[3]$_DFFE_PP_ u_reg_block.held_address[4]$_DFFE_PP_
write	nand2	write address bit 5 or B0's partial write decode not met	A=u_reg_block._0024_ B=u_reg_block._0214_ Y=b1_write_high_n	u_reg_block.held_address[5]$_DFFE_PP_ u_reg_block._0532_
write	nor2	write address of CONTROL	A=b1_write_low_n B=b1_write_high_n Y=b1_write_address	-
write	and2	write of FREEZE	A=b1_write_byte B=b1_write_address Y=b1_freeze_write	-
write	inv	write of FREEZE, inverted	A=b1_freeze_write Y=b1_freeze_write_n	-
write	ao22	next FREEZE, inverted: written or held	A1=b1_freeze_write A2=u_reg_block._0001_ B1=b1_freeze_write_n B2=b1_freeze_n Y=b1_freeze_hold_n	u_reg_block.held_data[0]$_DFFE_PP_
write	aoi21	register reset of FREEZE	A1=b1_freeze_hold_n A2=b1_freeze_hold_n B=net103140 Y=b1_freeze_next	-
write	flop_rise	FREEZE register	D=b1_freeze_next CLK=@reg_clk QN=b1_freeze_n	-
write	bufx4	FREEZE, inverted, to the read data and the counters	A=b1_freeze_n Y=b1_freeze_n_east	-
read	nand2	read bit 0: address bit 2 low or FREEZE	A=net100616 B=b1_freeze_n_east Y=b1_read_select	u_reg_block._0392_
read	inv	read address bits 7:4 not zero	A=u_reg_block._0044_ Y=b1_read_high	-
read	nor2	read address bits 7:3 zero	A=net100618 B=b1_read_high Y=b1_read_low	-
read	nand2	read of ID or CONTROL, inverted	A=b1_read_low B=b1_read_select Y=b1_read_bit_n	-
read	nor2	read bit 0 of ID or CONTROL, aligned and out of reset	A=b1_read_bit_n B=net105664 Y=b1_read_bit	-
error	nor2	read of ERROR bit 0	A=u_reg_block._0047_ B=_00624_ Y=b1_read_error	u_reg_block._0392_
error	nor2	read bit 0 neither ERROR nor ID or CONTROL	A=b1_read_error B=b1_read_bit Y=b1_read_none	-
error	bufx4	read bit 0 neither ERROR nor ID or CONTROL, to the read-data gate	A=b1_read_none Y=b1_read_none_buffered	-
-	move	read data bit 0: ID and CONTROL join on the side away from the long address decode	u_reg_block._0392_/A1=b1_read_none_buffered u_reg_block._0392_/A2=b1_read_none_buffered	-
count	inv	FREEZE to the link domain	A=b1_freeze_n_east Y=b1_freeze	u_link_credit.counter[0].count_gate.u_icg u_link_credit.counter[1].count_gate.u_icg u_link_credit.counter[2].count_gate.u_icg u_link_credit.counter[3].count_gate.u_icg
count	nand2	counters enabled: not frozen, or the link reset	A=b1_freeze B=net103134 Y=b1_count_enable	-
count	bufx4	counters enabled, to the four clock gates	A=b1_count_enable Y=b1_count_enable_buffered	-
count	and2	TX_FLITS clock-gate enable	A=u_link_credit.counter[0].count_gate._01_ B=b1_count_enable_buffered Y=b1_count_gate_0	-
rx	and2	RX_FLITS clock-gate enable	A=u_link_credit.counter[1].count_gate._01_ B=b1_count_enable_buffered Y=b1_count_gate_1	u_link_credit.counter[1].count_gate.u_icg
crc	and2	CRC_ERRORS clock-gate enable	A=u_link_credit.counter[2].count_gate._01_ B=b1_count_enable_buffered Y=b1_count_gate_2	u_link_credit.counter[2].count_gate.u_icg
replay	and2	REPLAYS clock-gate enable	A=u_link_credit.counter[3].count_gate._01_ B=b1_count_enable_buffered Y=b1_count_gate_3	u_link_credit.counter[3].count_gate.u_icg
-	move	TX_FLITS clock gate	u_link_credit.counter[0].count_gate.u_icg/ENA=b1_count_gate_0	-
-	move	RX_FLITS clock gate	u_link_credit.counter[1].count_gate.u_icg/ENA=b1_count_gate_1	-
-	move	CRC_ERRORS clock gate	u_link_credit.counter[2].count_gate.u_icg/ENA=b1_count_gate_2	-
-	move	REPLAYS clock gate	u_link_credit.counter[3].count_gate.u_icg/ENA=b1_count_gate_3	-
