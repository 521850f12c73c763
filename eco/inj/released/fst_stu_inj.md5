a0387a67bdf07904e05d6d3a752be282  build/fst_stu/final.def
7d721ab1a38f1c9bb70b7e2a2a7972d7  build/fst_stu/final.v
