# ----------------------------------------------------------------------------
# revision_su_changed.lef : SU view stand-in one site wider
# ----------------------------------------------------------------------------
VERSION 5.8 ;
MACRO fst_su
  CLASS BLOCK ;
  SIZE 72.738 BY 136.08 ;
END fst_su
END LIBRARY
