#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import struct
import sys

# two writes of one layout differ only in these dates
GDS_DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
DATE_BYTES = 24
SPEF_DATE = re.compile(rb'^\*DATE\s+"[^"\n]*"[ \t]*\r?$', re.MULTILINE)
UNDATED_SPEF = b'*DATE ""'


def gds_without_dates(data):
    output = bytearray(data)
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("truncated record header at byte %d" % position)
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError("bad record length %d at byte %d" % (length, position))
        if kind in GDS_DATED:
            if length != 4 + DATE_BYTES:
                raise ValueError("%s record of %d bytes at byte %d" % (GDS_DATED[kind], length, position))
            output[position + 4:position + length] = bytes(DATE_BYTES)
            dated += 1
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError("no ENDLIB record")
    if dated == 0:
        raise ValueError("no BGNLIB or BGNSTR record")
    return bytes(output)


def spef_without_date(data):
    output, count = SPEF_DATE.subn(UNDATED_SPEF, data, count=1)
    if count != 1:
        raise ValueError("no *DATE line")
    return output


def undated(path):
    with open(path, "rb") as file:
        data = file.read()
    if path.endswith(".gds"):
        return gds_without_dates(data)
    if path.endswith(".spef"):
        return spef_without_date(data)
    raise ValueError("neither .gds nor .spef")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["checksum", "clear"])
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        try:
            data = undated(path)
        except (OSError, ValueError) as error:
            print("FAIL %s: %s" % (path, error))
            failed = True
            continue
        if arguments.action == "clear":
            with open(path + ".tmp", "wb") as file:
                file.write(data)
            os.replace(path + ".tmp", path)
        digest = hashlib.sha256(data).hexdigest()[:16]
        print("%s %d %s" % (digest, len(data), path))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
