# ----------------------------------------------------------------------------
# sequencer_drops_last.py : entry reset that stops before LAST
# ----------------------------------------------------------------------------

import fst_model


class ShortSequencer(fst_model.EntryResetSequencer):
    def start(self, cycle, tables, first, last):
        super().start(cycle, tables, first, last - 1)


VARIANT = {"sequencer_class": ShortSequencer}
