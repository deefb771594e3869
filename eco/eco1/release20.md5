17b2de00cdbc17e7913ec843fc544483  dinant_dmp.def
9d7b3a74a584a6310b183fd1c3e744e9  dinant_dmp.v
