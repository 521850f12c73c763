# ----------------------------------------------------------------------------
# reporter_counts_wrap.py : error counters that wrap instead of saturating
# ----------------------------------------------------------------------------

import fst_model


class WrappingReporter(fst_model.ErrorReporter):
    def count(self, event):
        counts = self.counts[event.table]
        counts[event.kind] = (counts[event.kind] + 1) & fst_model.COUNTER_MAX


VARIANT = {"reporter_class": WrappingReporter}
