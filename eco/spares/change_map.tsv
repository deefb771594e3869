# cell	spare kinds that rebuild it
SDFH*	flop
INV*	inverter
BUF*	buffer
HB*	buffer
NAND2*	nand2
NOR2*	nor2
AND2*	nand2 inverter
OR2*	nor2 inverter
AND3*	oa331
AND4*	nand2 nand2 nor2
AND5*	oa331 inverter nand2 nor2
AO21*	ao21
OA331*	oa331
XOR2*	xor2
XNOR2*	xor2 inverter
