# ----------------------------------------------------------------------------
# table_read_no_writeback.py : entry read that does not write the word back
# ----------------------------------------------------------------------------

import fst_model


class ReadOnlyTable(fst_model.Table):
    def read(self, cycle, index):
        fetched = self.fetch(index)
        self.commit(cycle, None)
        return fst_model.Outcome(fetched.kind, data=fetched.data, index=index)


VARIANT = {"table_class": ReadOnlyTable}
