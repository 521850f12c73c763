# ----------------------------------------------------------------------------
# meter_wrapping_stamp.py : meter with a 32-bit elapsed time
# ----------------------------------------------------------------------------

import fst_model


class WrappingMeter(fst_model.Meter):
    def reference(self, word, now, older, reset_value):
        stamp, profile = super().reference(word, now, older, reset_value)
        return now - (now - stamp) % (1 << 32), profile


VARIANT = {"meter": WrappingMeter()}
