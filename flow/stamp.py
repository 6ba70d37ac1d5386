#!/usr/bin/env python3
import hashlib
import os
import sys

# a stage's stamp changes only when the content of its inputs does
stamp, text, *inputs = sys.argv[1:]
digest = hashlib.sha256(text.encode())
for path in inputs:
    digest.update(path.encode())
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
value = digest.hexdigest() + '\n'
if not os.path.exists(stamp) or open(stamp).read() != value:
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, 'w') as handle:
        handle.write(value)
