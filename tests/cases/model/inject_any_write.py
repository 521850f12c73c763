# ----------------------------------------------------------------------------
# inject_any_write.py : injection taken by the next write of any slot
# ----------------------------------------------------------------------------

import fst_model


class AnyWriteTable(fst_model.Table):
    def land_writes(self, edge):
        for index, word, _ in self.pending.pop(edge, []):
            word = self.flip_check_bits(word, self.injection.take())
            self.macro[index] = word ^ self.armed.pop(index, 0)


VARIANT = {"table_class": AnyWriteTable}
