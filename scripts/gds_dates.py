#!/usr/bin/env python3
"""Clear the dates in a GDSII stream, or compare two streams without them.

The stream-out writes the time of the build into the library's BGNLIB record
and into every cell's BGNSTR record, so two builds of the same DEF differ in
those bytes alone. Each of these records holds two dates (modified and
accessed) of six 16-bit fields. Writing them as zeros, as KLayout does when
its timestamps are turned off, makes the stream depend on its shapes alone.

    gds_dates.py clear IN.gds OUT.gds   copy IN with every date set to zero
    gds_dates.py compare A.gds B.gds    exit 0 when A and B are equal but for
                                        their dates, 1 when they differ
    gds_dates.py find IN.gds SHA FROM TO
                                        find the build time, from FROM to TO
                                        (YYYY-MM-DDTHH:MM:SS), at which a
                                        stream dated in every record with that
                                        one time has a SHA-256 starting with
                                        SHA; exit 1 when no second matches

The stream-out writes one time into every dated record of a build, so a
stream with its dates cleared and the SHA-256 of a dated copy tell whether
that copy has the same bytes but for its dates.

Every record is read through to ENDLIB. A stream that ends early, a record
shorter than its header, a dated record of the wrong length, bytes after
ENDLIB or a stream with no BGNLIB are errors (exit 2), never a pass.
"""

import hashlib
import os
import re
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


class StreamError(Exception):
    pass


def records(path):
    """Yield (record type, whole record bytes), checking the framing."""
    with open(path, "rb") as stream:
        ended = False
        while True:
            header = stream.read(4)
            if not header:
                break
            if ended:
                raise StreamError(f"{path}: data after ENDLIB")
            if len(header) < 4:
                raise StreamError(f"{path}: stream ends inside a record header")
            length = int.from_bytes(header[:2], "big")
            kind = int.from_bytes(header[2:], "big")
            if length < 4 or length % 2:
                raise StreamError(f"{path}: record of length {length} at byte {stream.tell() - 4}")
            payload = stream.read(length - 4)
            if len(payload) != length - 4:
                raise StreamError(f"{path}: stream ends inside a record")
            if kind == ENDLIB:
                ended = True
            yield kind, header + payload
        if not ended:
            raise StreamError(f"{path}: no ENDLIB record")


def undated(path):
    """Yield the records of PATH with their dates set to zero, and count them."""
    counts = {BGNLIB: 0, BGNSTR: 0}
    for kind, record in records(path):
        if kind in counts:
            if len(record) != 4 + DATE_BYTES:
                raise StreamError(f"{path}: dated record of length {len(record)}")
            counts[kind] += 1
            record = record[:4] + bytes(DATE_BYTES)
        yield record
    if counts[BGNLIB] != 1:
        raise StreamError(f"{path}: {counts[BGNLIB]} BGNLIB records, not one")
    undated.counts = counts


def clear(source, target):
    digest = hashlib.sha256()
    partial = target + ".partial"
    try:
        with open(partial, "wb") as out:
            for record in undated(source):
                out.write(record)
                digest.update(record)
    except (OSError, StreamError):
        os.remove(partial)
        raise
    os.replace(partial, target)
    print(f"gds_dates: {target}: dates cleared in 1 library and "
          f"{undated.counts[BGNSTR]} cells, SHA-256 {digest.hexdigest()}")


def compare(first, second):
    digests = []
    for path in (first, second):
        digest = hashlib.sha256()
        for record in undated(path):
            digest.update(record)
        digests.append(digest.hexdigest())
        print(f"gds_dates: {path}: {undated.counts[BGNSTR]} cells, "
              f"SHA-256 without dates {digest.hexdigest()}")
    if digests[0] == digests[1]:
        print("gds_dates: equal but for their dates")
        return 0
    print("gds_dates: the streams differ in more than their dates")
    return 1


def dated_offsets(path):
    """Byte offsets of the date fields of every dated record of PATH."""
    offsets = []
    position = 0
    for kind, record in records(path):
        if kind in (BGNLIB, BGNSTR):
            if len(record) != 4 + DATE_BYTES:
                raise StreamError(f"{path}: dated record of length {len(record)}")
            offsets.append(position + 4)
        position += len(record)
    return offsets


def date_fields(when):
    fields = (when.year, when.month, when.day, when.hour, when.minute, when.second)
    return b"".join(value.to_bytes(2, "big") for value in fields * 2)


def dated_digest(task):
    """SHA-256 of the mapped stream with every date set to WHEN."""
    when = task
    digest = hashlib.sha256()
    fields = date_fields(when)
    previous = 0
    for offset in _search["offsets"]:
        digest.update(_search["view"][previous:offset])
        digest.update(fields)
        previous = offset + DATE_BYTES
    digest.update(_search["view"][previous:])
    return when, digest.hexdigest()


_search = {}


def _open_search(path, offsets):
    import mmap
    handle = open(path, "rb")
    _search["view"] = memoryview(mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ))
    _search["offsets"] = offsets


def find(path, prefix, first, last):
    import datetime
    import multiprocessing
    prefix = prefix.lower()
    if not re.fullmatch(r"[0-9a-f]{8,64}", prefix):
        raise StreamError(f"{prefix!r} is not a SHA-256 prefix of 8 or more hex digits")
    start = datetime.datetime.fromisoformat(first)
    end = datetime.datetime.fromisoformat(last)
    if end < start:
        raise StreamError(f"{last} is before {first}")
    offsets = dated_offsets(path)
    for offset in offsets:
        with open(path, "rb") as handle:
            handle.seek(offset)
            if handle.read(DATE_BYTES) != bytes(DATE_BYTES):
                raise StreamError(f"{path}: its dates are not cleared")
    seconds = int((end - start).total_seconds()) + 1
    times = (start + datetime.timedelta(seconds=second) for second in range(seconds))
    workers = int(os.environ.get("GDS_DATES_WORKERS", "6"))
    print(f"gds_dates: {path}: {len(offsets)} dated records, trying {seconds} seconds "
          f"from {first} on {workers} processes", flush=True)
    with multiprocessing.Pool(workers, _open_search, (path, offsets)) as pool:
        for when, digest in pool.imap_unordered(dated_digest, times, chunksize=4):
            if digest.startswith(prefix):
                pool.terminate()
                print(f"gds_dates: dated {when.isoformat()} in every record, SHA-256 {digest}")
                return 0
    print(f"gds_dates: no second from {first} to {last} gives a SHA-256 starting with {prefix}")
    return 1


def main(argv):
    if len(argv) == 6 and argv[1] == "find":
        try:
            return find(*argv[2:])
        except (OSError, ValueError, StreamError) as error:
            print(f"gds_dates: {error}", file=sys.stderr)
            return 2
    if len(argv) != 4 or argv[1] not in ("clear", "compare"):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        if argv[1] == "clear":
            clear(argv[2], argv[3])
            return 0
        return compare(argv[2], argv[3])
    except (OSError, StreamError) as error:
        print(f"gds_dates: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
