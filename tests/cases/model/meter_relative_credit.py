# ----------------------------------------------------------------------------
# meter_relative_credit.py : meter that scales the elapsed time per update
# ----------------------------------------------------------------------------

import fst_model


class RelativeMeter(fst_model.Meter):
    @staticmethod
    def credit(rate, now, stamp):
        return (now - stamp) * rate >> 10


VARIANT = {"meter": RelativeMeter()}
