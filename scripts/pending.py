# ----------------------------------------------------------------------------
# pending.py : open items of the project's own checks
# ----------------------------------------------------------------------------
import os

PENDING_FILE = "signoff/pending"


def listed(key, path=PENDING_FILE):
    """Reason of a pending row whose key has no colon, or None."""
    if ":" in key:
        raise ValueError(f"own check key {key} holds a colon")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
    return None
