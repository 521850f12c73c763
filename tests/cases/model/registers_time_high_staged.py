# ----------------------------------------------------------------------------
# registers_time_high_staged.py : TIME_HI reading the staged bits
# ----------------------------------------------------------------------------

import fst_model


class StagedTimeRegisters(fst_model.RegisterBank):
    def decode(self, addr):
        if addr == fst_model.ADDR_TIME_HI:
            return (lambda: self.model.counter.staged_high), self.write_time_high
        return super().decode(addr)


VARIANT = {"registers_class": StagedTimeRegisters}
