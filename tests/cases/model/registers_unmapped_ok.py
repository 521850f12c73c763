# ----------------------------------------------------------------------------
# registers_unmapped_ok.py : register decode without slave errors
# ----------------------------------------------------------------------------

import fst_model


class QuietRegisters(fst_model.RegisterBank):
    def access(self, cycle, access):
        response = super().access(cycle, access)
        return fst_model.RegisterResponse(response.prdata, False)


VARIANT = {"registers_class": QuietRegisters}
