# ----------------------------------------------------------------------------
# table_decode_on_forward.py : table reporting the stale read under forwarding
# ----------------------------------------------------------------------------

import dataclasses

import fst_model


class StaleStatusTable(fst_model.Table):
    def fetch(self, index):
        fetched = super().fetch(index)
        stale = self.codec.decode(self.macro[index])
        if fetched.forwarded and stale.kind != fst_model.CLEAN:
            return dataclasses.replace(fetched, kind=stale.kind)
        return fetched


VARIANT = {"table_class": StaleStatusTable}
