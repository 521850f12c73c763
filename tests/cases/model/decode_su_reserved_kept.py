# ----------------------------------------------------------------------------
# decode_su_reserved_kept.py : SU correction that keeps reserved data bits
# ----------------------------------------------------------------------------

import fst_model


class KeptReservedUnit(fst_model.StatefulUnit):
    def __init__(self, table, meter):
        super().__init__(table, meter)
        table.reserved_mask = 0


VARIANT = {"su_class": KeptReservedUnit}
