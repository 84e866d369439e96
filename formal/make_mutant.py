#!/usr/bin/env python3
"""Writes copies of RTL files with a surviving mutant's change, for make proofs."""

import argparse
import pathlib
import sys

# Each proof: the RTL files and the edits that make its gate from each, as (old text,
# new text). Every old text must occur exactly once in its file.
EDITS = {
    # page_room[14] held low
    "parser_room": [(
        "rtl/pce_parser.sv",
        [
            ("page_room[k] = ({1'b0, in_base} <= 14'(PAGE_BYTES - k));",
             "page_room[k] = (k != 14) && ({1'b0, in_base} <= 14'(PAGE_BYTES - k));"),
        ],
    )],
    # out_base[1] held low, in a copy of its own name
    "finder_base": [(
        "rtl/pce_finder_control.sv",
        [
            ("module pce_finder_control\n", "module pce_finder_control_base\n"),
            ("    out_base <= stage_base[7];", "    out_base <= stage_base[7] & ~13'd2;"),
        ],
    )],
    # the formatter's take with ev_valid held high, so that its output and run registers
    # load at every advance, in a copy of its own name
    "formatter_take": [(
        "rtl/pce_token_formatter.sv",
        [
            ("module pce_token_formatter\n", "module pce_token_formatter_take\n"),
            ("  assign take = advance & ev_valid;", "  assign take = advance;"),
        ],
    )],
    # The reset of bank 2's bucket valid row 1 lost, in copies of the valid bits and of
    # the hash banks under names of their own
    "bucket_reset": [
        (
            "rtl/pce_bucket_valid.sv",
            [
                ("module pce_bucket_valid (", "module pce_bucket_valid_reset ("),
                ("        if (!rst_n || clear)", "        if ((!rst_n && !(b == 2 && r == 1)) || clear)"),
            ],
        ),
        (
            "rtl/pce_hash_banks.sv",
            [
                ("module pce_hash_banks\n", "module pce_hash_banks_reset\n"),
                ("  pce_bucket_valid u_valid (", "  pce_bucket_valid_reset u_valid ("),
            ],
        ),
    ],
    # Bank 3's tag register read inverted in bit 3 (tag3[15]), and bank 3's bucket
    # words XORed with that bit of each slot's tag on their way into the SRAM and the
    # forwarding registers and again on their way out. The XOR on both sides is a
    # one-to-one recoding of what storage holds, so this gate behaves as the mutant
    # does, while its registers and SRAM words hold what the RTL's hold.
    "hash_tag": [(
        "rtl/pce_hash_banks.sv",
        [
            ("  logic [3:0][63:0]          insert_word;\n",
             "  logic [3:0][63:0]          insert_word;\n"
             "  localparam logic [3:0][63:0] CODE = {64'h8000_8000_8000_8000, 64'd0, 64'd0, 64'd0};\n"),
            ("      .wdata (insert_word[b])", "      .wdata (insert_word[b] ^ CODE[b])"),
            ("    last_word <= insert_word;", "    last_word <= insert_word ^ CODE;"),
            ("    assign bucket = hit_last ? last_word[b] : hit_second ? second_word[b] : capture[b];",
             "    assign bucket = (hit_last ? last_word[b] : hit_second ? second_word[b] : capture[b]) ^ CODE[b];"),
            ("if (bucket_valid && bucket[16*k+12 +: 4] == tag3[b]) begin",
             "if (bucket_valid && bucket[16*k+12 +: 4] == (tag3[b] ^ 4'(b == 3 ? 8 : 0))) begin"),
            ("{bucket[47:0], tag3[b], position} : {4{tag3[b], position}};",
             "{bucket[47:0], tag3[b] ^ 4'(b == 3 ? 8 : 0), position} : {4{tag3[b] ^ 4'(b == 3 ? 8 : 0), position}};"),
        ],
    )],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proof", choices=sorted(EDITS))
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    parts = []
    for source, edits in EDITS[args.proof]:
        text = pathlib.Path(source).read_text()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"{args.proof}: {source} holds {count} copies of {old!r}")
            text = text.replace(old, new)
        parts.append(text)
    sources = ", ".join(source for source, _ in EDITS[args.proof])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(f"// {args.proof}: written by formal/make_mutant.py from {sources}\n" + "".join(parts))


if __name__ == "__main__":
    main()
