#!/usr/bin/env python3
"""Clear the dates of a GDS file"""

# The stream writer stamps the library and every cell with the time of
# writing, so two builds of one layout differ in those bytes alone. Setting
# every date to zero makes a rebuild reproduce the release checksum.
#   python3 scripts/gds_dates.py FILE.gds

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
DATE_BYTES = 24

path = sys.argv[1]
with open(path, "rb") as handle:
    data = bytearray(handle.read())

# Walk the records and clear the two date fields of each header
position = 0
cleared = 0
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"gds_dates: {path} ends inside a record header at byte {position}")
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if length < 4 or position + length > len(data):
        sys.exit(f"gds_dates: {path} has a record of length {length} at byte {position}")
    if kind in (BGNLIB, BGNSTR):
        if length != 4 + DATE_BYTES:
            sys.exit(f"gds_dates: {path} has a header of length {length} at byte {position}")
        data[position + 4:position + length] = bytes(DATE_BYTES)
        cleared += 1
    position += length
    if kind == 0x0400:
        break

if cleared == 0:
    sys.exit(f"gds_dates: {path} has no library or cell header")

with open(path, "wb") as handle:
    handle.write(data)
print(f"gds_dates: cleared the dates of {cleared} headers in {path}")
