include = "signoff/cxl_link_b0.limits.toml"
name = "cxl_link-b0"
design = "design.json"

# clk and reg_clk come from one source and are edge-aligned at the pins
related_clocks = [["clk", "reg_clk"]]

# The layout that is judged. With -D layout=build/flow, A0 is judged at B0's limits.
[vars]
layout = "build/b0"

# B0 is proved against A0's final netlist, which already holds the scan chains.
[files]
synth = "build/flow/6_final.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The ECO adds and resizes cells on A0's routed database and leaves the rest of it as it was.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "logic"]
reason = "B0 is an ECO on A0's routed database: clock tree, macros, pins, outline and function stay as in A0, and only buffers and sizes may change"

# Each mode reads A0's constraints and then B0's hold uncertainty and transition limit.
[[mode]]
name = "func"
sdc = ["constraints/cxl_link_func.sdc", "constraints/cxl_link_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxl_link_shift.sdc", "constraints/cxl_link_b0.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the scan chains are stitched by location after A0's first global placement, and A0's final netlist, the reference here, holds them"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has bits 31:16, so the upper half of the AXI4-Lite write data and its strobes are not read"

# Feed points of the chip grid on the M9 straps, every 40 um along each strap with VSS 20 um off VDD, as the
# integration notes state, the same as A0's.
[power]
sources.VDD = [["M9", 11.540, 10.531], ["M9", 11.540, 50.531], ["M9", 11.540, 90.531], ["M9", 11.540, 130.531], ["M9", 11.540, 170.531], ["M9", 11.540, 210.531], ["M9", 11.540, 250.531], ["M9", 27.540, 10.531], ["M9", 27.540, 50.531], ["M9", 27.540, 90.531], ["M9", 27.540, 130.531], ["M9", 27.540, 170.531], ["M9", 27.540, 210.531], ["M9", 27.540, 250.531], ["M9", 43.540, 10.531], ["M9", 43.540, 50.531], ["M9", 43.540, 90.531], ["M9", 43.540, 130.531], ["M9", 43.540, 170.531], ["M9", 43.540, 210.531], ["M9", 43.540, 250.531], ["M9", 59.540, 10.531], ["M9", 59.540, 50.531], ["M9", 59.540, 90.531], ["M9", 59.540, 130.531], ["M9", 59.540, 170.531], ["M9", 59.540, 210.531], ["M9", 59.540, 250.531], ["M9", 75.540, 10.531], ["M9", 75.540, 50.531], ["M9", 75.540, 90.531], ["M9", 75.540, 130.531], ["M9", 75.540, 170.531], ["M9", 75.540, 210.531], ["M9", 75.540, 250.531], ["M9", 91.540, 10.531], ["M9", 91.540, 50.531], ["M9", 91.540, 90.531], ["M9", 91.540, 130.531], ["M9", 91.540, 170.531], ["M9", 91.540, 210.531], ["M9", 91.540, 250.531], ["M9", 107.540, 10.531], ["M9", 107.540, 50.531], ["M9", 107.540, 90.531], ["M9", 107.540, 130.531], ["M9", 107.540, 170.531], ["M9", 107.540, 210.531], ["M9", 107.540, 250.531], ["M9", 123.540, 10.531], ["M9", 123.540, 50.531], ["M9", 123.540, 90.531], ["M9", 123.540, 130.531], ["M9", 123.540, 170.531], ["M9", 123.540, 210.531], ["M9", 123.540, 250.531], ["M9", 139.540, 10.531], ["M9", 139.540, 50.531], ["M9", 139.540, 90.531], ["M9", 139.540, 130.531], ["M9", 139.540, 170.531], ["M9", 139.540, 210.531], ["M9", 139.540, 250.531], ["M9", 155.540, 10.531], ["M9", 155.540, 50.531], ["M9", 155.540, 90.531], ["M9", 155.540, 130.531], ["M9", 155.540, 170.531], ["M9", 155.540, 210.531], ["M9", 155.540, 250.531], ["M9", 171.540, 10.531], ["M9", 171.540, 50.531], ["M9", 171.540, 90.531], ["M9", 171.540, 130.531], ["M9", 171.540, 170.531], ["M9", 171.540, 210.531], ["M9", 171.540, 250.531]]
sources.VSS = [["M9", 3.540, 30.531], ["M9", 3.540, 70.531], ["M9", 3.540, 110.531], ["M9", 3.540, 150.531], ["M9", 3.540, 190.531], ["M9", 3.540, 230.531], ["M9", 19.540, 30.531], ["M9", 19.540, 70.531], ["M9", 19.540, 110.531], ["M9", 19.540, 150.531], ["M9", 19.540, 190.531], ["M9", 19.540, 230.531], ["M9", 35.540, 30.531], ["M9", 35.540, 70.531], ["M9", 35.540, 110.531], ["M9", 35.540, 150.531], ["M9", 35.540, 190.531], ["M9", 35.540, 230.531], ["M9", 51.540, 30.531], ["M9", 51.540, 70.531], ["M9", 51.540, 110.531], ["M9", 51.540, 150.531], ["M9", 51.540, 190.531], ["M9", 51.540, 230.531], ["M9", 67.540, 30.531], ["M9", 67.540, 70.531], ["M9", 67.540, 110.531], ["M9", 67.540, 150.531], ["M9", 67.540, 190.531], ["M9", 67.540, 230.531], ["M9", 83.540, 30.531], ["M9", 83.540, 70.531], ["M9", 83.540, 110.531], ["M9", 83.540, 150.531], ["M9", 83.540, 190.531], ["M9", 83.540, 230.531], ["M9", 99.540, 30.531], ["M9", 99.540, 70.531], ["M9", 99.540, 110.531], ["M9", 99.540, 150.531], ["M9", 99.540, 190.531], ["M9", 99.540, 230.531], ["M9", 115.540, 30.531], ["M9", 115.540, 70.531], ["M9", 115.540, 110.531], ["M9", 115.540, 150.531], ["M9", 115.540, 190.531], ["M9", 115.540, 230.531], ["M9", 131.540, 30.531], ["M9", 131.540, 70.531], ["M9", 131.540, 110.531], ["M9", 131.540, 150.531], ["M9", 131.540, 190.531], ["M9", 131.540, 230.531], ["M9", 147.540, 30.531], ["M9", 147.540, 70.531], ["M9", 147.540, 110.531], ["M9", 147.540, 150.531], ["M9", 147.540, 190.531], ["M9", 147.540, 230.531], ["M9", 163.540, 30.531], ["M9", 163.540, 70.531], ["M9", 163.540, 110.531], ["M9", 163.540, 150.531], ["M9", 163.540, 190.531], ["M9", 163.540, 230.531]]
