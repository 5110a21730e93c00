#!/usr/bin/env python3
# ============================================================================
# fs_sources.py  Icarus copies of the core sources for the four-state run
# ============================================================================
# usage: fs_sources.py FILELIST OUTDIR
# Writes OUTDIR/files.f, which names the RTL files unchanged except for the
# edited copies below, written into OUTDIR. Every edit must match exactly
# once, so a change of the RTL stops the run instead of passing it.

import os
import sys


def fail(message):
    print("fs_sources: FAIL: " + message)
    sys.exit(1)


def edit(text, old, new, path):
    if text.count(old) != 1:
        fail("%s: expected one match of %r, found %d" % (path, old, text.count(old)))
    return text.replace(old, new)


# Icarus needs a net declared before its use. The seen pointers are used in
# the per-port generate block and declared after it.
def fill(text, path):
    declaration = "    wire [191:0] seen_ptr;\n"
    text = edit(text, declaration, "", path)
    return edit(text, "    genvar k, p;\n", declaration + "\n    genvar k, p;\n", path)


# A block RAM holds zeros after configuration (its INITVAL), so the arrays
# start at zero rather than unknown.
ZERO_INIT = """
    integer init_index;
    initial
        for (init_index = 0; init_index < (1<<AW); init_index = init_index + 1)
            mem[init_index] = {DW{1'b0}};
"""


def block_ram(text, path):
    anchor = "    reg [DW-1:0] mem [0:(1<<AW)-1];\n"
    return edit(text, anchor, anchor + ZERO_INIT, path)


EDITS = {
    "rtl/ingress/psw_ingress_fill.v": fill,
    "rtl/common/psw_ram_sdp.v": block_ram,
    "rtl/common/psw_ram_tdp.v": block_ram,
}

if len(sys.argv) != 3:
    fail("usage: fs_sources.py FILELIST OUTDIR")
filelist, outdir = sys.argv[1], sys.argv[2]
os.makedirs(outdir, exist_ok=True)

paths = []
for line in open(filelist):
    line = line.split("#")[0].strip()
    if line:
        paths.append(line)

done = set()
names = []
for path in paths:
    if path in EDITS:
        text = EDITS[path](open(path).read(), path)
        copy = os.path.join(outdir, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        names.append(copy)
        done.add(path)
    else:
        names.append(path)

missing = set(EDITS) - done
if missing:
    fail("not in %s: %s" % (filelist, ", ".join(sorted(missing))))

with open(os.path.join(outdir, "files.f"), "w") as handle:
    handle.write("\n".join(names) + "\n")
print("fs_sources: %d files, %d edited copies in %s" % (len(names), len(done), outdir))
