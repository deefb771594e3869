c9292728bbb0125db430b83a83314492  dinant_dmp.def
885333fa7794c26c07a469b0fb24ce48  dinant_dmp.v
