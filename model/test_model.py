"""Self-test of the Rysy-PCE reference model and of the generated case files."""

import random
import sys
import traceback
import zlib

import make_cases
import pce_model

LANES = range(pce_model.MIN_LANES, pce_model.MAX_LANES + 1)
CASES = make_cases.REPOSITORY / "tests" / "cases"

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name}" + (f": {detail}" if detail else ""))


def run(test):
    global failed
    try:
        test()
    except Exception:
        failed += 1
        print(f"FAIL {test.__name__} raised")
        traceback.print_exc(file=sys.stdout)


# hand-computed values

def test_hash():
    page = bytearray(pce_model.PAGE_BYTES)
    page[0] = 0x01
    page[8:12] = bytes([0x00, 0x00, 0x00, 0x80])
    page[4094] = 0x01
    check("hash of x = 1", pce_model.position_hash(page, 0) == (1, 0x21, 0))
    check("hash of x = 0x80000000", pce_model.position_hash(page, 8) == (2, 0x18, 0))
    check("hash past the page end", pce_model.position_hash(page, 4094) == (1, 0x21, 0))
    check("hash of zero", pce_model.position_hash(page, 100) == (0, 0, 0))


def test_stream_schedule():
    check("stream group 0", all(pce_model.stream_word(0, lanes) == 8 for lanes in LANES))
    words = [pce_model.stream_word(group, 4) for group in range(6)]
    check("stream L = 4", words == [8, None, 9, None, 10, None], words)
    words = [pce_model.stream_word(group, 3) for group in range(6)]
    check("stream L = 3", words == [8, None, 9, None, None, 10], words)
    check("stream stops at word 511", pce_model.stream_word(1008, 4) is None and pce_model.stream_word(1006, 4) == 511)


def test_groups():
    counts = [pce_model.group_count(lanes) for lanes in LANES]
    check("groups per page", counts == [2048, 1366, 1024, 820, 683], counts)


def test_formatter():
    formatter = pce_model.Formatter()
    for position in range(20):
        formatter.literal(0x40 + position, position)
    formatter.match(4, 1, 20)
    formatter.match(2051, 4095, 24)
    formatter.literal(0x61, 2075)
    formatter.match(132, 0x123, 2076)
    formatter.literal(0x62, 2208)
    formatter.literal(0x63, 2209)
    tokens = formatter.finish()
    expected = (bytes([0x0F]) + bytes(range(0x40, 0x50)) + bytes([0x03]) + bytes(range(0x50, 0x54))
                + bytes([0x80, 0x01, 0x00]) + bytes([0xFF, 0xFF, 0xFF])
                + bytes([0x00, 0x61]) + bytes([0x80, 0x23, 0x11]) + bytes([0x01, 0x62, 0x63]))
    check("literal run and match encoding", tokens == expected, tokens.hex(" "))


def test_decode():
    tokens = bytes([0x02, 0x61, 0x62, 0x63, 0x80, 0x03, 0x00, 0x81, 0x01, 0x00])
    check("decode with overlap", pce_model.decode(tokens) == b"abcabcaaaaaa")
    try:
        pce_model.decode(bytes([0x80, 0x01, 0x00]))
        check("decode rejects a distance before the start", False)
    except ValueError:
        check("decode rejects a distance before the start", True)


def test_zero_page():
    tokens, stored = pce_model.compress_page(bytes(pce_model.PAGE_BYTES), 4)
    expected = bytes.fromhex("03 00 00 00 00 ff 04 f0 04 00 00 00 00 00 f0 04 f0")
    check("zero page tokens for L = 4", tokens == expected and not stored, tokens.hex(" "))


# round trips

def test_round_trips():
    for kind, name in make_cases.KIND_NAMES.items():
        page = make_cases.make_page(kind, 5000 + kind)
        for lanes in LANES:
            result = pce_model.compress_detail(page, lanes)
            label = f"{name}, L = {lanes}"
            check(f"round trip {label}", pce_model.decode(result.tokens) == page)
            check(f"stored rule {label}", result.stored == (len(result.tokens) >= pce_model.STORED_LIMIT))
            payload, stored = pce_model.page_payload(page, lanes)
            check(f"payload {label}", len(payload) <= pce_model.PAGE_BYTES and (payload == page) == stored)


def test_small_tokens_not_stored():
    rng = random.Random(77)
    for trial in range(12):
        page = bytearray(make_cases.make_page(make_cases.INCOMPRESSIBLE, 6000 + trial))
        zeros = rng.randrange(0, 600)
        page[:zeros] = bytes(zeros)
        result = pce_model.compress_detail(bytes(page), 2 + trial % 5)
        reached = len(result.tokens) >= pce_model.STORED_LIMIT
        check(f"stored only at the limit, trial {trial}", result.stored == reached
              and (result.limit_position is not None) == reached)


def test_incompressible():
    page = make_cases.make_page(make_cases.INCOMPRESSIBLE, 7000)
    for lanes in LANES:
        result = pce_model.compress_detail(page, lanes)
        check(f"incompressible stored, L = {lanes}", result.stored and result.limit_position == 3856,
              f"limit at {result.limit_position}")
        check(f"incompressible runs of 16, L = {lanes}", result.tokens[0] == 0x0F and result.tokens[17] == 0x0F)


# link frame

def test_crc():
    check("crc-32 check value", zlib.crc32(b"123456789") == 0xCBF43926)
    page = make_cases.make_page(make_cases.TEXT, 8000)
    descriptor = 0xA5_1234_0012345678
    frame = pce_model.link_frame(descriptor, page, 4)
    payload, stored = pce_model.page_payload(page, 4)
    header, header_bytes, header_last = frame[0]
    check("header fields", header & (1 << 64) - 1 == descriptor and header >> 64 & 0x1FFF == len(payload)
          and header >> 77 == int(stored) and header_bytes == 0 and not header_last)
    body = b"".join(data.to_bytes(16, "little") for data, _, _ in frame[1:-1])
    check("payload beats", body == payload.ljust(len(frame[1:-1]) * 16, b"\0"))
    check("last payload bytes", frame[-2][1] == len(payload) % 16 and all(entry[1] == 0 for entry in frame[1:-2]))
    crc = zlib.crc32(header.to_bytes(16, "little") + body)
    check("crc beat", frame[-1] == (crc, 4, True))

    stored_frame = pce_model.link_frame(1, make_cases.make_page(make_cases.INCOMPRESSIBLE, 8001), 4)
    check("stored frame", len(stored_frame) == 258 and stored_frame[0][0] == 1 | 4096 << 64 | 1 << 77
          and stored_frame[-2][1] == 0)

    known = pce_model.link_frame(0x0102030405060708, bytes(pce_model.PAGE_BYTES), 4)
    expected_crc = zlib.crc32(bytes.fromhex("0807060504030201 1100 000000000000")
                              + bytes.fromhex("03 00 00 00 00 ff 04 f0 04 00 00 00 00 00 f0 04 f0").ljust(32, b"\0"))
    check("zero page frame crc", known[-1][0] == expected_crc and len(known) == 4)


# generated case files

def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_case_files():
    lanes = pce_model.package_lanes()
    for name in make_cases.SET_SEEDS:
        folder = CASES / name
        if not folder.is_dir():
            check(f"case set {name} present", False, "run model/make_cases.py first")
            continue
        pages = read_hex(folder / "pages.hex")
        payload = read_hex(folder / "payload.hex")
        index = read_hex(folder / "index.hex")
        count = read_hex(folder / "count.hex")
        expected = make_cases.set_pages(name)
        check(f"{name} count", count == [len(expected)] == [len(index)] and len(pages) == 256 * len(index))
        for number, ((kind, page), entry) in enumerate(zip(expected, index)):
            lines = pages[256 * number:256 * number + 256]
            check(f"{name} page {number}", b"".join(line.to_bytes(16, "little") for line in lines) == page)
            length, stored = entry & 0x1FFF, entry >> 13 & 1
            beats, first = entry >> 16 & 0xFFFF, entry >> 32 & 0xFFFF
            data = b"".join(line.to_bytes(16, "little") for line in payload[first:first + beats])
            model_payload, model_stored = pce_model.page_payload(page, lanes)
            check(f"{name} page {number} payload for L = {lanes}",
                  entry >> 48 == kind and stored == model_stored and length == len(model_payload)
                  and beats == -(-length // 16) and data == model_payload.ljust(16 * beats, b"\0"))


for test in (test_hash, test_stream_schedule, test_groups, test_formatter, test_decode, test_zero_page,
             test_round_trips, test_small_tokens_not_stored, test_incompressible, test_crc, test_case_files):
    run(test)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
