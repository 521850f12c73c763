# ----------------------------------------------------------------------------
# apb_reset_ignored.py : bridge that serves transfers during APB reset
# ----------------------------------------------------------------------------

import dataclasses

import fst_model


class NoApbResetModel(fst_model.FstModel):
    def step(self, inputs=None):
        inputs = inputs or fst_model.CycleInputs()
        return super().step(dataclasses.replace(inputs, presetn=True))


VARIANT = {"model_class": NoApbResetModel}
