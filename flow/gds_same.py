#!/usr/bin/env python3

import argparse
import struct
import sys

# BGNLIB and BGNSTR carry the writer's clock time, so their dates differ in
# every stream. Every other record is compared byte for byte.
DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: a record header is cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: a record of length {length} at byte {position} runs past the file")
        yield kind, data[position + 4:position + length]
        position += length
        if kind == 0x0400:
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first = list(records(args.first))
    second = list(records(args.second))
    if len(first) != len(second):
        print(f"FAIL gds: {len(first)} records against {len(second)}")
        sys.exit(1)
    dated = 0
    for index, ((kind_a, body_a), (kind_b, body_b)) in enumerate(zip(first, second)):
        if kind_a != kind_b:
            print(f"FAIL gds: record {index} is 0x{kind_a:04x} against 0x{kind_b:04x}")
            sys.exit(1)
        if kind_a in DATED:
            dated += 1
            continue
        if body_a != body_b:
            print(f"FAIL gds: record {index} (0x{kind_a:04x}) differs")
            sys.exit(1)
    print(f"PASS gds: {len(first)} records the same byte for byte, apart from the dates of {dated} library and cell headers")


if __name__ == "__main__":
    main()
