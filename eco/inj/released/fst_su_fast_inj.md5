24fdeb96d63e467e2b3607ec37f81247  build/fast/fst_su/final.def
d02e395406567d8f88d1f0006d27c0e7  build/fast/fst_su/final.v
