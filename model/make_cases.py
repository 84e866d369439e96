"""Generate the testbench's page and payload case files from the reference model."""

import argparse
import pathlib
import random
import sys

import pce_model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

RECORDS = 0
TEXT = 1
ZERO = 2
SHORT = 3
SPARSE = 4
INCOMPRESSIBLE = 5
MANY_SHORT = 6
LATE_MATCHES = 7

KIND_NAMES = {
    RECORDS: "records",
    TEXT: "text",
    ZERO: "zero",
    SHORT: "short matches",
    SPARSE: "sparse",
    INCOMPRESSIBLE: "incompressible",
    MANY_SHORT: "many short matches",
    LATE_MATCHES: "late matches",
}

VOCABULARY = (
    "the of and to in is you that it he was for on are as with his they at be "
    "this have from or one had by word but not what all were we when your can "
    "said there use an each which she do how their if will up other about out "
    "many then them these so some her would make like time"
).split()

# page kinds

def records_page(rng):
    template = bytearray(rng.randbytes(48)) + bytes(16)
    key = rng.getrandbits(32)
    stamp = rng.getrandbits(40)
    balance = rng.getrandbits(24)
    page = bytearray()
    for record in range(pce_model.PAGE_BYTES // 64):
        body = bytearray(template)
        stamp += rng.randrange(1, 4096)
        body[0:4] = ((key + record) & 0xFFFFFFFF).to_bytes(4, "little")
        body[8:16] = stamp.to_bytes(8, "little")
        body[20] = rng.randrange(4)
        if rng.random() < 0.5:
            balance = (balance + rng.randrange(-500, 500)) & 0xFFFFFF
        body[32:36] = balance.to_bytes(4, "little")
        page += body
    return bytes(page)


def text_page(rng):
    text = bytearray()
    while len(text) < pce_model.PAGE_BYTES:
        text += rng.choice(VOCABULARY).encode() + b" "
    return bytes(text[:pce_model.PAGE_BYTES])


def zero_page(rng):
    return bytes(pce_model.PAGE_BYTES)


def short_page(rng):
    values = [rng.randbytes(8) for _ in range(16)]
    return b"".join(rng.choice(values) for _ in range(pce_model.PAGE_WORDS))


def sparse_page(rng):
    page = bytearray(pce_model.PAGE_BYTES)
    for block in range(0, pce_model.PAGE_BYTES, 64):
        page[block:block + 8] = rng.randbytes(8)
    return bytes(page)


def incompressible_page(rng):
    return rng.randbytes(pce_model.PAGE_BYTES)


def many_short_page(rng):
    # A random separator byte ends each copy, so most matches are exactly 20 bytes.
    page = bytearray()
    starts = []
    while len(page) < pce_model.PAGE_BYTES:
        page += rng.randbytes(1)
        reachable = [s for s in starts if len(page) - s <= 4095]
        if reachable and rng.random() < 0.8:
            source = rng.choice(reachable)
            string = page[source:source + 20]
        else:
            string = rng.randbytes(20)
        starts.append(len(page))
        page += string
    return bytes(page[:pce_model.PAGE_BYTES])


# Random bytes take the page past the stored limit at about position 3,900. From position
# 3,648 on, each 4 bytes copy 4 earlier bytes from 8 to 256 back, so that most groups just
# after the limit close a match and write a token.
def late_matches_page(rng):
    page = bytearray(rng.randbytes(3648))
    while len(page) < pce_model.PAGE_BYTES:
        source = len(page) - 4 * rng.randrange(2, 65)
        page += page[source:source + 4]
    return bytes(page[:pce_model.PAGE_BYTES])


GENERATORS = {
    RECORDS: records_page,
    TEXT: text_page,
    ZERO: zero_page,
    SHORT: short_page,
    SPARSE: sparse_page,
    INCOMPRESSIBLE: incompressible_page,
    MANY_SHORT: many_short_page,
    LATE_MATCHES: late_matches_page,
}


def make_page(kind, seed):
    return GENERATORS[kind](random.Random(seed))


# Pages that the testbench builds in its edges run, from the same plans and the same
# xorshift stream as its make_page, so that their frames are the model's exact ones.
PART_ZEROS = 0
PART_RANDOM = 1
PART_COPY = 2
MASK64 = (1 << 64) - 1


def bench_draw(state):
    state ^= state >> 12
    state ^= (state << 25) & MASK64
    state ^= state >> 27
    return state, ((state * 0x2545F4914F6CDD1D) & MASK64) >> 32


def bench_page(seed, plan):
    state = (0x9E3779B97F4A7C15 * (seed + 1)) & MASK64
    page = bytearray(pce_model.PAGE_BYTES)
    out = 0
    for part in range(0, len(plan) - 3, 4):
        kind, count, distance, mask = plan[part:part + 4]
        for k in range(count):
            if out >= pce_model.PAGE_BYTES:
                break
            if kind == PART_RANDOM:
                state, value = bench_draw(state)
                page[out] = value & 0xFF
            elif kind == PART_COPY:
                page[out] = page[out - distance] ^ (mask >> (8 * (k % 4))) & 0xFF
            out += 1
    return bytes(page)


def collision_plan(stride, step, blocks, masks):
    plan = [PART_RANDOM, stride, 0, 0]
    for block in range(1, blocks):
        offset = block * step % (stride - 4)
        plan += [PART_COPY, offset, stride, 0]
        plan += [PART_COPY, 4, stride, masks[block % len(masks)]]
        plan += [PART_COPY, stride - 4 - offset, stride, 0]
    return plan


# seed and plan of each page, in the order the edges run makes them
MADE_PLANS = [
    (1, [PART_ZEROS, 240, 0, 0, PART_RANDOM, pce_model.PAGE_BYTES, 0, 0]),
    (2, [PART_ZEROS, 244, 0, 0, PART_RANDOM, pce_model.PAGE_BYTES, 0, 0]),
    (7, [PART_RANDOM, 35, 0, 0, PART_COPY, 6, 30, 0, PART_RANDOM, 15, 0, 0, PART_COPY, 4, 40, 0,
         PART_RANDOM, 2, 0, 0, PART_COPY, 5, 21, 0]),
    (7, [PART_RANDOM, 34, 0, 0, PART_COPY, 8, 17, 0, PART_RANDOM, 15, 0, 0, PART_COPY, 4, 36, 0,
         PART_RANDOM, 2, 0, 0, PART_COPY, 4, 12, 0]),
    (3, collision_plan(20, 7, pce_model.PAGE_BYTES // 20 + 1, [0x00002001, 0x001B3C00, 0x37700000])),
    (3, collision_plan(27, 5, pce_model.PAGE_BYTES // 27 + 1, [0x37700000])),
]

MADE_KINDS = [INCOMPRESSIBLE, INCOMPRESSIBLE, ZERO, ZERO, SHORT, SHORT]


# sets

WORKLOAD_SHARES = {RECORDS: 14, TEXT: 12, ZERO: 5, SHORT: 7, SPARSE: 5, INCOMPRESSIBLE: 5}

SET_SEEDS = {"workload": 1100, "stored": 2200, "r1": 3300, "mixed": 4400, "edges": 5500, "made": None}


def set_kinds(name):
    if name == "workload":
        kinds = [kind for kind, count in WORKLOAD_SHARES.items() for _ in range(count)]
        random.Random(SET_SEEDS[name]).shuffle(kinds)
        return kinds
    if name == "stored":
        return [INCOMPRESSIBLE] * 16
    if name == "r1":
        return [ZERO] * 4 + [RECORDS] * 4 + [SHORT] * 4 + [MANY_SHORT] * 4
    if name == "mixed":
        return [RECORDS, INCOMPRESSIBLE, TEXT, ZERO, SHORT, INCOMPRESSIBLE, SPARSE, MANY_SHORT]
    if name == "edges":
        return [LATE_MATCHES] * 4 + [RECORDS, TEXT, SHORT, MANY_SHORT, SPARSE]
    raise ValueError(name)


def set_pages(name):
    if name == "made":
        return [(kind, bench_page(seed, plan)) for kind, (seed, plan) in zip(MADE_KINDS, MADE_PLANS)]
    base = SET_SEEDS[name] * 1000
    return [(kind, make_page(kind, base + index)) for index, kind in enumerate(set_kinds(name))]


# case files

def beat_line(beat):
    return f"{pce_model.beat_value(beat):032x}\n"


def write_set(name, folder, lanes, command):
    folder.mkdir(parents=True, exist_ok=True)
    pages_lines = []
    payload_lines = []
    index_lines = []
    page_bytes = 0
    payload_bytes = 0
    stored_pages = 0

    for kind, page in set_pages(name):
        payload, stored = pce_model.page_payload(page, lanes)
        if not stored and pce_model.decode(payload) != page:
            raise AssertionError(f"{name}: a {KIND_NAMES[kind]} page does not decode")
        beats = pce_model.payload_beats(payload)
        entry = len(payload) | int(stored) << 13 | len(beats) << 16 | len(payload_lines) << 32 | kind << 48
        index_lines.append(f"{entry:016x}\n")
        pages_lines += [beat_line(beat) for beat in pce_model.payload_beats(page)]
        payload_lines += [beat_line(beat) for beat in beats]
        page_bytes += len(page)
        payload_bytes += len(payload)
        stored_pages += int(stored)

    if len(payload_lines) >= 1 << 16:
        raise AssertionError(f"{name}: payload.hex has too many lines for a 16-bit index")
    # The first line of every file names its generator; $readmemh skips it.
    first = f"// generated by {command}, do not edit\n"
    (folder / "pages.hex").write_text(first + "".join(pages_lines))
    (folder / "payload.hex").write_text(first + "".join(payload_lines))
    (folder / "index.hex").write_text(first + "".join(index_lines))
    (folder / "count.hex").write_text(first + f"{len(index_lines):08x}\n")
    print(f"{name}: {len(index_lines)} pages, {stored_pages} stored, {payload_bytes} payload bytes, "
          f"ratio {page_bytes / payload_bytes:.3f}")


README = """Case files
==========

The files in this folder are generated by ``model/make_cases.py`` from the
reference model for ``MATCH_LANES`` = {lanes}, with this command in the
repository root::

    {command}

They must be generated again whenever ``MATCH_LANES`` or the model changes.
Each set folder holds ``$readmemh`` data whose first line, a comment, names
the command that wrote it.

=============== ================================================================
file            content
=============== ================================================================
pages.hex       256 lines a page, line ``k`` holds bytes ``16k`` to ``16k+15``,
                byte ``16k`` in bits 7:0
payload.hex     each page's payload beats in page order, the unused bytes of the
                last beat 0
index.hex       one 64-bit line a page: bits 12:0 payload length in bytes, bit 13
                stored, bits 31:16 payload lines, bits 47:32 first payload line
                (counted from 0), bits 55:48 kind, bits 63:56 zero
count.hex       the number of pages
=============== ================================================================

Kind codes: 0 records, 1 text, 2 zero, 3 short matches, 4 sparse,
5 incompressible, 6 many short matches (20-byte strings repeated at random
earlier distances), 7 late matches (random bytes, then 4-byte copies of nearby
earlier bytes from position 3,648, so that the page is stored while matches
close just after the stored limit).

========= ======= ==============================================================
set       pages   content
========= ======= ==============================================================
workload  48      the workload mix (14 records, 12 text, 5 zero, 7 short matches,
                  5 sparse, 5 incompressible), shuffled
stored    16      incompressible pages
r1        16      4 zero, 4 records, 4 short matches, 4 many short matches
mixed     8       records, incompressible, text, zero, short matches,
                  incompressible, sparse, many short matches
edges     9       4 late matches, then records, text, short matches, many short
                  matches, sparse
made      6       the pages that the testbench's edges run builds from its own
                  plans (two tail pages, two fill pages, two hash-collision
                  pages), made here from the same plans and random stream
========= ======= ==============================================================

The kinds of the made set are the nearest ones (incompressible for a tail
page, zero for a fill page, short matches for a collision page).
"""


def survey(lanes_list, samples=4):
    print(f"mean token bytes of {samples} pages a kind, with the number of stored pages in parentheses")
    print(f"{'kind':20}" + "".join(f"{'L=' + str(lanes):>12}" for lanes in lanes_list))
    for kind, name in KIND_NAMES.items():
        pages = [make_page(kind, 900000 + 100 * kind + sample) for sample in range(samples)]
        cells = []
        for lanes in lanes_list:
            results = [pce_model.compress_detail(page, lanes) for page in pages]
            mean = sum(len(result.tokens) for result in results) / samples
            stored = sum(result.stored for result in results)
            cells.append(f"{mean:>8.0f} ({stored})")
        print(f"{name:20}" + "".join(cells))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case files from the reference model.")
    parser.add_argument("--lanes", type=int, help="MATCH_LANES (default: rtl/pce_pkg.sv)")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--survey", action="store_true", help="print token bytes per kind for 2 to 6 lanes instead")
    args = parser.parse_args(argv)

    if args.survey:
        survey(range(pce_model.MIN_LANES, pce_model.MAX_LANES + 1))
        return 0

    try:
        lanes = pce_model.package_lanes() if args.lanes is None else pce_model.check_lanes(args.lanes)
    except ValueError as error:
        parser.error(str(error))
    command = "python3 model/make_cases.py" + ("" if args.lanes is None else f" --lanes {lanes}")
    if args.out.resolve() != (REPOSITORY / "tests" / "cases").resolve():
        command += f" --out {args.out}"
    for name in SET_SEEDS:
        write_set(name, args.out / name, lanes, command)
    (args.out / "README.rst").write_text(README.format(lanes=lanes, command=command))
    return 0


if __name__ == "__main__":
    sys.exit(main())
