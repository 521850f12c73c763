# ----------------------------------------------------------------------------
# meter_k1_reset_as_update.py : meter treating a k = 1 reset write as an update
# ----------------------------------------------------------------------------

import fst_model


class ResetAsUpdateMeter(fst_model.Meter):
    def reference(self, word, now, older, reset_value):
        if older is not None and older.slot_kind == fst_model.RESET_WRITE:
            return now - 1, fst_model.MeterWord.unpack(older.before).profile
        return super().reference(word, now, older, reset_value)


VARIANT = {"meter": ResetAsUpdateMeter()}
