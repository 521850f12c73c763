ba78bf83a36845219b452c05ee7a2f79  build/fst_su/final.def
89c9ab32f0297483e702fd0ed98366c8  build/fst_su/final.v
