12a8602eaed9675601c6a408b67d4460  dinant_dmp.def
a8fad82441e5d791c3c3c97caa5b9410  dinant_dmp.v
