# ----------------------------------------------------------------------------
# inject_clears_flip.py : injection register that clears FLIP with ENABLE
# ----------------------------------------------------------------------------

import fst_model


class ClearingRegister(fst_model.InjectRegister):
    def take(self):
        taken = self.enable
        flip = super().take()
        if taken:
            self.flip = 0
        return flip


class ClearingTable(fst_model.Table):
    def __init__(self, number, codec, write_edge):
        super().__init__(number, codec, write_edge)
        self.injection = ClearingRegister()


VARIANT = {"table_class": ClearingTable}
