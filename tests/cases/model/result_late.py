# ----------------------------------------------------------------------------
# result_late.py : results one cycle after the specified latency
# ----------------------------------------------------------------------------

import fst_model


class LateModel(fst_model.FstModel):
    result_edge = fst_model.RESULT_EDGE + 1
    report_edge = fst_model.REPORT_EDGE + 1


VARIANT = {"model_class": LateModel}
