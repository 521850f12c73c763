# ----------------------------------------------------------------------------
# inject_data_bits.py : injection flipping data bits instead of check bits
# ----------------------------------------------------------------------------

import fst_model


class DataFlipTable(fst_model.Table):
    def flip_check_bits(self, word, flip):
        return word ^ flip


VARIANT = {"table_class": DataFlipTable}
