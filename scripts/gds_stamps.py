import argparse
import mmap
import struct
import sys

# Record types whose twelve 2-byte words hold the creation and modification dates.
DATED = {0x0102, 0x0502}


def clear(path):
    """Set every library and structure date of a GDS file to zero, in place; return how many were cleared."""
    count = 0
    with open(path, "r+b") as handle, mmap.mmap(handle.fileno(), 0) as data:
        offset = 0
        while offset + 4 <= len(data):
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > len(data):
                raise ValueError(f"{path}: broken record at byte {offset}")
            if kind in DATED:
                if length != 28:
                    raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
                data[offset + 4:offset + 28] = bytes(24)
                count += 1
            if kind == 0x0400:
                break
            offset += length
        else:
            raise ValueError(f"{path}: no end of library record")
    return count


def main():
    parser = argparse.ArgumentParser(description="Clear the dates in GDS files, so that a rebuild gives the same bytes.")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        try:
            count = clear(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            sys.exit(1)
        if count == 0:
            print(f"FAIL: {path} has no library date record")
            sys.exit(1)
        print(f"{path}: {count} dates cleared")


if __name__ == "__main__":
    main()
