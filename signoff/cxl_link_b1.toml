include = "signoff/cxl_link_b1.limits.toml"
name = "cxl_link-b1"
design = "design_b1.json"

# The timing audit runs on one thread. With four sign-offs sharing the machine it passed an hour,
# so the time-outs are lengthened.
patience = 6

# clk and reg_clk come from one source and are edge-aligned at the pins
related_clocks = [["clk", "reg_clk"]]

# The layout that is judged
[vars]
layout = "build/b1"

# B1 is proved against its own RTL, resynthesized with the define that selects the counter freeze.
[files]
synth = "build/b1/synth/cxl_link.synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# B1 is a metal-only change on B0's routed database: the spare register that holds FREEZE joins a leaf
# net of reg_clk, and nothing else of the clock tree changes.
[frozen]
start = "build/b0/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c40_flop_rise_0"]
reason = "the FREEZE register of B1 is the spare flop spare_c40_flop_rise_0 of B0, which the metal-only change joins to the nearest leaf net of reg_clk, so the clock tree gains this one sink; its cell and place are B0's"

# Each mode reads A0's constraints and then B0's hold uncertainty and transition limit, which B1 keeps.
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
stage = "layout"
reason = "the scan chains are stitched by location after A0's first global placement and stay as in B0, while the reference is B1's RTL resynthesized without them"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has bits 31:16, so the upper half of the AXI4-Lite write data and its strobes are not read"

# Feed points of the chip grid on the M9 straps, every 40 um along each strap with VSS 20 um off VDD, as the
# integration notes state, the same as A0's.
[power]
sources.VDD = [["M9", 10.980, 10.531], ["M9", 10.980, 50.531], ["M9", 10.980, 90.531], ["M9", 10.980, 130.531], ["M9", 10.980, 170.531], ["M9", 10.980, 210.531], ["M9", 10.980, 250.531], ["M9", 25.860, 10.531], ["M9", 25.860, 50.531], ["M9", 25.860, 90.531], ["M9", 25.860, 130.531], ["M9", 25.860, 170.531], ["M9", 25.860, 210.531], ["M9", 25.860, 250.531], ["M9", 40.740, 10.531], ["M9", 40.740, 50.531], ["M9", 40.740, 90.531], ["M9", 40.740, 130.531], ["M9", 40.740, 170.531], ["M9", 40.740, 210.531], ["M9", 40.740, 250.531], ["M9", 55.620, 10.531], ["M9", 55.620, 50.531], ["M9", 55.620, 90.531], ["M9", 55.620, 130.531], ["M9", 55.620, 170.531], ["M9", 55.620, 210.531], ["M9", 55.620, 250.531], ["M9", 70.500, 10.531], ["M9", 70.500, 50.531], ["M9", 70.500, 90.531], ["M9", 70.500, 130.531], ["M9", 70.500, 170.531], ["M9", 70.500, 210.531], ["M9", 70.500, 250.531], ["M9", 85.380, 10.531], ["M9", 85.380, 50.531], ["M9", 85.380, 90.531], ["M9", 85.380, 130.531], ["M9", 85.380, 170.531], ["M9", 85.380, 210.531], ["M9", 85.380, 250.531], ["M9", 100.260, 10.531], ["M9", 100.260, 50.531], ["M9", 100.260, 90.531], ["M9", 100.260, 130.531], ["M9", 100.260, 170.531], ["M9", 100.260, 210.531], ["M9", 100.260, 250.531], ["M9", 115.140, 10.531], ["M9", 115.140, 50.531], ["M9", 115.140, 90.531], ["M9", 115.140, 130.531], ["M9", 115.140, 170.531], ["M9", 115.140, 210.531], ["M9", 115.140, 250.531], ["M9", 130.020, 10.531], ["M9", 130.020, 50.531], ["M9", 130.020, 90.531], ["M9", 130.020, 130.531], ["M9", 130.020, 170.531], ["M9", 130.020, 210.531], ["M9", 130.020, 250.531], ["M9", 144.900, 10.531], ["M9", 144.900, 50.531], ["M9", 144.900, 90.531], ["M9", 144.900, 130.531], ["M9", 144.900, 170.531], ["M9", 144.900, 210.531], ["M9", 144.900, 250.531], ["M9", 159.780, 10.531], ["M9", 159.780, 50.531], ["M9", 159.780, 90.531], ["M9", 159.780, 130.531], ["M9", 159.780, 170.531], ["M9", 159.780, 210.531], ["M9", 159.780, 250.531], ["M9", 174.660, 10.531], ["M9", 174.660, 50.531], ["M9", 174.660, 90.531], ["M9", 174.660, 130.531], ["M9", 174.660, 170.531], ["M9", 174.660, 210.531], ["M9", 174.660, 250.531]]
sources.VSS = [["M9", 3.540, 30.531], ["M9", 3.540, 70.531], ["M9", 3.540, 110.531], ["M9", 3.540, 150.531], ["M9", 3.540, 190.531], ["M9", 3.540, 230.531], ["M9", 18.420, 30.531], ["M9", 18.420, 70.531], ["M9", 18.420, 110.531], ["M9", 18.420, 150.531], ["M9", 18.420, 190.531], ["M9", 18.420, 230.531], ["M9", 33.300, 30.531], ["M9", 33.300, 70.531], ["M9", 33.300, 110.531], ["M9", 33.300, 150.531], ["M9", 33.300, 190.531], ["M9", 33.300, 230.531], ["M9", 48.180, 30.531], ["M9", 48.180, 70.531], ["M9", 48.180, 110.531], ["M9", 48.180, 150.531], ["M9", 48.180, 190.531], ["M9", 48.180, 230.531], ["M9", 63.060, 30.531], ["M9", 63.060, 70.531], ["M9", 63.060, 110.531], ["M9", 63.060, 150.531], ["M9", 63.060, 190.531], ["M9", 63.060, 230.531], ["M9", 77.940, 30.531], ["M9", 77.940, 70.531], ["M9", 77.940, 110.531], ["M9", 77.940, 150.531], ["M9", 77.940, 190.531], ["M9", 77.940, 230.531], ["M9", 92.820, 30.531], ["M9", 92.820, 70.531], ["M9", 92.820, 110.531], ["M9", 92.820, 150.531], ["M9", 92.820, 190.531], ["M9", 92.820, 230.531], ["M9", 107.700, 30.531], ["M9", 107.700, 70.531], ["M9", 107.700, 110.531], ["M9", 107.700, 150.531], ["M9", 107.700, 190.531], ["M9", 107.700, 230.531], ["M9", 122.580, 30.531], ["M9", 122.580, 70.531], ["M9", 122.580, 110.531], ["M9", 122.580, 150.531], ["M9", 122.580, 190.531], ["M9", 122.580, 230.531], ["M9", 137.460, 30.531], ["M9", 137.460, 70.531], ["M9", 137.460, 110.531], ["M9", 137.460, 150.531], ["M9", 137.460, 190.531], ["M9", 137.460, 230.531], ["M9", 152.340, 30.531], ["M9", 152.340, 70.531], ["M9", 152.340, 110.531], ["M9", 152.340, 150.531], ["M9", 152.340, 190.531], ["M9", 152.340, 230.531], ["M9", 167.220, 30.531], ["M9", 167.220, 70.531], ["M9", 167.220, 110.531], ["M9", 167.220, 150.531], ["M9", 167.220, 190.531], ["M9", 167.220, 230.531]]
