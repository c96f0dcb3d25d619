#!/usr/bin/env python3
"""Sets the dates in a GDS file's library and structure headers to zero, in place.

The stream writer stamps every BGNLIB and BGNSTR record with the time of the run, so two
builds of the same layout differ in those bytes alone. With the dates cleared, a GDS file
depends on its layout only.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def clear_dates(data):
    data = bytearray(data)
    position = 0
    cleared = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError("record of length %d at byte %d" % (length, position))
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError("date record of length %d at byte %d" % (length, position))
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if record == 0x0400:
            break
    if cleared == 0:
        raise ValueError("no library header")
    return bytes(data), cleared


def main():
    for path in sys.argv[1:]:
        with open(path, "rb") as handle:
            data = handle.read()
        try:
            data, cleared = clear_dates(data)
        except ValueError as error:
            print("gds_dates: %s: %s" % (path, error), file=sys.stderr)
            return 1
        with open(path, "wb") as handle:
            handle.write(data)
        print("gds_dates: %s: %d headers" % (path, cleared))
    return 0


if __name__ == "__main__":
    sys.exit(main())
