#!/usr/bin/env python3
# ===========================================================================
# corrupt_bytes.py : copy of a file with one byte changed
# ===========================================================================

import sys

source, target = sys.argv[1:3]
with open(source, "rb") as stream:
    data = bytearray(stream.read())
if not data:
    sys.exit(f"corrupt_bytes: {source} is empty")

# The middle byte gets its lowest bit flipped, so the size stays the same.
offset = len(data) // 2
data[offset] ^= 0x01
with open(target, "wb") as out:
    out.write(data)
print(f"corrupt_bytes: byte {offset} of {len(data)} changed")
