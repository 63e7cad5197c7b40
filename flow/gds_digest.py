#!/usr/bin/env python3
# ============================================================================
# gds_digest.py: GDS digest without time stamps
# ============================================================================

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


# The library and each structure carry two dates of six words each, which
# change with every write, so they are hashed as zeros.
def digest(path):
    hash_object = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        size, kind = struct.unpack(">HH", data[offset:offset + 4])
        if size < 4:
            raise SystemExit("gds_digest: bad record at byte %d of %s" % (offset, path))
        record = data[offset:offset + size]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(24) + record[28:]
        hash_object.update(record)
        offset += size
    return hash_object.hexdigest()


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: gds_digest.py FILE.gds [EXPECTED_DIGEST_FILE]")
    value = digest(sys.argv[1])
    if len(sys.argv) == 2:
        print(value)
        return 0
    with open(sys.argv[2]) as stream:
        expected = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")][0]
    if value != expected:
        print("gds_digest: FAIL %s is %s, expected %s" % (sys.argv[1], value, expected))
        return 1
    print("gds_digest: PASS %s equals the recorded layout but for time stamps" % sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
