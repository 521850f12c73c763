# ----------------------------------------------------------------------------
# table_window_three.py : forwarding window one slot short
# ----------------------------------------------------------------------------

from collections import deque

import fst_model


class ShortWindowTable(fst_model.Table):
    def clear_pipeline(self):
        super().clear_pipeline()
        self.history = deque([None] * 3, maxlen=3)

    def __init__(self, number, codec, write_edge):
        super().__init__(number, codec, write_edge)
        self.clear_pipeline()


VARIANT = {"table_class": ShortWindowTable}
