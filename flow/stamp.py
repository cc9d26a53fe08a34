#!/usr/bin/env python3
# ==============================================================================
# stamp.py : rewrites a stage stamp when its inputs' content changes
# ==============================================================================

import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
for name in sys.argv[2:]:
    path = pathlib.Path(name)
    digest.update(name.encode())
    digest.update(path.read_bytes() if path.is_file() else b"<missing>")

# Leave the file alone when nothing changed, so make sees the old time
text = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
print(stamp)
