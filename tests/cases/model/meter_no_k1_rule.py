# ----------------------------------------------------------------------------
# meter_no_k1_rule.py : meter that refills from the bypassed word's stamp
# ----------------------------------------------------------------------------

import fst_model


class PlainMeter(fst_model.Meter):
    def reference(self, word, now, older, reset_value):
        return word.stamp, word.profile


VARIANT = {"meter": PlainMeter()}
