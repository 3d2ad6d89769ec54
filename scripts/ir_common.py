# ============================================================================
# ir_common.py    Failure exit and input digests of the drop checks
# ============================================================================

import hashlib
import os
import sys

# Name of the running check, ir_top or ir_sum
CHECK = os.path.splitext(os.path.basename(sys.argv[0]))[0]


def stop(reason):
    print(f"{CHECK}: FAIL {reason}")
    sys.exit(1)


# ir_sum compares the digest that ir_top recorded for the bump map with the
# digest of the checkout's file, so both checks take it from here.
def digest(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.file_digest(handle, "sha256").hexdigest()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
