#!/usr/bin/env python3
# usage: scripts/layout_checksums.py FILE ...
# content checksums of layout files: a GDS without the times in its library
# and structure headers, a SPEF without its *DATE line, anything else as is
import hashlib
import pathlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(data):
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit("layout_checksums: truncated GDS record")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            sys.exit(f"layout_checksums: bad GDS record length {length} at byte {position}")
        chunk = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        position += length
        if record == 0x04:
            break
    return digest.hexdigest()


for name in sys.argv[1:]:
    path = pathlib.Path(name)
    data = path.read_bytes()
    if path.suffix == ".gds":
        value = gds_digest(data)
    elif path.suffix == ".spef":
        lines = [line for line in data.splitlines(keepends=True) if not line.startswith(b"*DATE")]
        value = hashlib.sha256(b"".join(lines)).hexdigest()
    else:
        value = hashlib.sha256(data).hexdigest()
    print(f"{value}  {name}")
