# ----------------------------------------------------------------------------
# reporter_logs_poison.py : error log that also takes poison hits
# ----------------------------------------------------------------------------

import fst_model


class PoisonLoggingReporter(fst_model.ErrorReporter):
    def report(self, events):
        word = super().report(events)
        hits = [event for event in events if event.kind == fst_model.POISON_HIT]
        if hits and word >> 13 & 3 == fst_model.POISON_HIT:
            self.offer_to_log(hits[0])
        return word


VARIANT = {"reporter_class": PoisonLoggingReporter}
