#!/usr/bin/env python3
"""sha256 of a GDS file with the write dates of its library and structures blanked."""
import hashlib
import sys

DATED = (0x0102, 0x0502)    # BGNLIB, BGNSTR

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4:
            sys.exit("%s: bad record at byte %d" % (path, offset))
        if kind in DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        if kind == 0x0400:  # ENDLIB
            break
        offset += length
    else:
        sys.exit("%s: no ENDLIB record" % path)
    print("%s  %s" % (hashlib.sha256(data).hexdigest(), path))
