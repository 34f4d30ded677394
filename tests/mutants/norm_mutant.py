#!/usr/bin/env python3
# ============================================================================
# norm_mutant.py : dat_tile_norm copy with rest[16] stuck at 1
# ============================================================================
import argparse
import sys

# Both variants act on the multiplexer of 'if (step) begin' in the ROOT
# state. Mutant 21 forces bit 16 of rest on its hold input, which only the
# cycles without a step select. The twin forces it after every step, where
# the next trial subtraction reads it.
STEP_END = (
    "            rest <= fits ? difference[25:0] : minuend_kept[25:0];\n"
    "          end\n"
    "        end\n"
)

MUTATIONS = {
    "hold": (
        "            rest <= fits ? difference[25:0] : minuend_kept[25:0];\n"
        "          end\n"
        "        end else begin\n"
        "          rest[16] <= 1'b1;\n"
        "        end\n"
    ),
    "step": (
        "            rest <= fits ? difference[25:0] : minuend_kept[25:0];\n"
        "          end\n"
        "          rest[16] <= 1'b1;\n"
        "        end\n"
    ),
}

HEADER        = "module dat_tile_norm ("
MUTANT_HEADER = "module dat_tile_norm_mutant ("

parser = argparse.ArgumentParser()
parser.add_argument("--source", default="rtl/tile/dat_tile_norm.sv", help="module to copy")
parser.add_argument("--mutation", choices=sorted(MUTATIONS), required=True)
parser.add_argument("--out", required=True, help="mutated copy to write")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit("norm_mutant: FAIL, %s has %d matches of the text to change, not 1:\n%s"
                 % (args.source, count, old))
    return text.replace(old, new)


text = replace_once(text, HEADER, MUTANT_HEADER)
text = replace_once(text, STEP_END, MUTATIONS[args.mutation])

with open(args.out, "w") as handle:
    handle.write(text)
print("norm_mutant: wrote %s (%s)" % (args.out, args.mutation))
