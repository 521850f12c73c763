# ----------------------------------------------------------------------------
# reset_one_edge_early.py : core reset taking effect one edge early
# ----------------------------------------------------------------------------

import fst_model


class EarlyResetModel(fst_model.FstModel):
    reset_delay = fst_model.RESET_DELAY - 1


VARIANT = {"model_class": EarlyResetModel}
