# Spare cells of each B0 cluster, read by eco/b0.tcl and scripts/check_b0.py
kind	master	count
tie	TIELOx1_ASAP7_75t_R	1
inv	INVx2_ASAP7_75t_R	2
nand2	NAND2xp5_ASAP7_75t_R	2
nor2	NOR2xp67_ASAP7_75t_R	2
aoi21	AOI21xp5_ASAP7_75t_R	1
oai21	OAI21xp5_ASAP7_75t_R	1
ao22	AO22x1_ASAP7_75t_R	1
and2	AND2x2_ASAP7_75t_R	1
bufx2	BUFx2_ASAP7_75t_R	1
bufx4	BUFx4_ASAP7_75t_R	1
flop_rise	SDFHx1_ASAP7_75t_L	2
flop_fall	SDFLx1_ASAP7_75t_L	1
