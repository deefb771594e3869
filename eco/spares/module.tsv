# kind	cell	count	inputs
flop	SDFHx1_ASAP7_75t_L	1	low
inverter	INVx2_ASAP7_75t_L	3	low
nand2	NAND2x1_ASAP7_75t_L	1	high
nor2	NOR2x1_ASAP7_75t_L	1	low
ao21	AO21x1_ASAP7_75t_L	1	low
oa331	OA331x1_ASAP7_75t_L	2	low
xor2	XOR2x1_ASAP7_75t_L	1	low
buffer	BUFx4_ASAP7_75t_L	1	low
tiehi	TIEHIx1_ASAP7_75t_L	1	none
tielo	TIELOx1_ASAP7_75t_L	1	none
