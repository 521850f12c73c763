# ----------------------------------------------------------------------------
# registers_action_reset_zero.py : ACTION register that resets to zero
# ----------------------------------------------------------------------------

import fst_model


class ZeroActionRegisters(fst_model.RegisterBank):
    def reset(self):
        super().reset()
        self.action = 0


VARIANT = {"registers_class": ZeroActionRegisters}
