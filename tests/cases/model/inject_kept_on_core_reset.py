# ----------------------------------------------------------------------------
# inject_kept_on_core_reset.py : injection register that survives a core reset
# ----------------------------------------------------------------------------

import fst_model


class KeptInjectModel(fst_model.FstModel):
    def core_reset(self):
        tables = [unit.table for unit in self.units + self.lane_units]
        kept = [(table.injection.flip, table.injection.enable) for table in tables]
        super().core_reset()
        for table, (flip, enable) in zip(tables, kept):
            table.injection.flip, table.injection.enable = flip, enable


VARIANT = {"model_class": KeptInjectModel}
