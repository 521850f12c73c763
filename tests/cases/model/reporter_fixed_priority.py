# ----------------------------------------------------------------------------
# reporter_fixed_priority.py : report that always favours the lowest table
# ----------------------------------------------------------------------------

import fst_model


class FixedPriorityReporter(fst_model.ErrorReporter):
    def choose(self, events):
        for kind in fst_model.REPORT_ORDER:
            matching = sorted((event for event in events if event.kind == kind),
                              key=lambda event: event.table)
            if matching:
                return matching[0]
        return None


VARIANT = {"reporter_class": FixedPriorityReporter}
