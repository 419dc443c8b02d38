"""Compare two GDS files byte by byte and pass only where every differing byte lies in the date
fields of a BGNLIB or BGNSTR record, so that the two streams hold the same layout and differ in
the time of writing alone. A file of another length, or any other differing byte, fails.

    python3 scripts/gds_dates.py A.gds B.gds
"""
import struct
import sys


def date_ranges(data):
    """Byte ranges of the data of every BGNLIB and BGNSTR record (their modification and
    access dates), walking the stream record by record."""
    ranges = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if kind in (0x0102, 0x0502):
            ranges.append((offset + 4, offset + length))
        offset += length
    return ranges, offset


def main():
    if len(sys.argv) != 3:
        print("gds-dates: FAIL usage: gds_dates.py A.gds B.gds")
        return 1
    first = open(sys.argv[1], "rb").read()
    second = open(sys.argv[2], "rb").read()
    if len(first) != len(second):
        print(f"gds-dates: FAIL lengths differ: {len(first)} against {len(second)} bytes")
        return 1
    ranges, end = date_ranges(first)
    if end < len(first) - 512:
        print(f"gds-dates: FAIL the stream of {sys.argv[1]} could not be read past byte {end}")
        return 1
    inside = bytearray(len(first))
    for start, stop in ranges:
        inside[start:stop] = b"\1" * (stop - start)
    differing = 0
    outside = 0
    for index, (a, b) in enumerate(zip(first, second)):
        if a != b:
            differing += 1
            if not inside[index]:
                outside += 1
    print(f"gds-dates: {len(first)} bytes, {differing} differ, {outside} of them outside the dates of "
          f"{len(ranges)} BGNLIB and BGNSTR records")
    if outside:
        print("gds-dates: FAIL the streams differ outside their dates")
        return 1
    print("gds-dates: PASS the streams differ in their dates alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
