# ----------------------------------------------------------------------------
# lane_carry.py : lane adding the length across the packet field
# ----------------------------------------------------------------------------

import fst_model


class CarryLane(fst_model.StatisticsLane):
    def update(self, cycle, index, length):
        fetched = self.table.fetch(index)
        data = (fetched.data + length + (1 << 64)) & ((1 << 120) - 1)
        self.table.commit(cycle, fst_model.Touch(index, fst_model.UPDATE, fetched.data, data,
                                                 fetched.poisoned))
        return fst_model.Outcome(fetched.kind, index=index)


VARIANT = {"lane_class": CarryLane}
