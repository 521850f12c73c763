# ----------------------------------------------------------------------------
# variant.py : codec builder for the wrong model variants
# ----------------------------------------------------------------------------

import types

import secded


def codec_with(**overrides):
    names = {name: value for name, value in vars(secded).items() if not name.startswith("_")}
    return types.SimpleNamespace(**{**names, **overrides})
