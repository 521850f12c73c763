87bd7e844149690a329edc8a133b759a  build/east/fst_stu/final.def
e5d8cf3fa6cec939cae54a11c56d7448  build/east/fst_stu/final.v
