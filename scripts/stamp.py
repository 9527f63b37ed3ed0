#!/usr/bin/env python3
# ============================================================================
# stamp.py    Content stamp of a stage's inputs
# ============================================================================
"""stamp.py STAMP FILE... rewrites STAMP only when the inputs' content changed."""

import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
for name in sorted(sys.argv[2:]):
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: missing input {name}")
    digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
value = digest.hexdigest() + "\n"

if not stamp.exists() or stamp.read_text() != value:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
