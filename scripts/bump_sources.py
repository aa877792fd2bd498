#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py    splice the feed-point block into a configuration
# ------------------------------------------------------------------

import sys
import tomllib

BEGIN = "# BEGIN bump-sources"
END = "# END bump-sources"

# Usage: bump_sources.py BLOCK CONFIG, with BLOCK as bump_sources.tcl wrote it
block_path, config_path = sys.argv[1:3]
block = open(block_path).read().splitlines()
lines = open(config_path).read().splitlines()

if block[0] != BEGIN or block[-1] != END:
    sys.exit(f"BUMP_SOURCES FAIL {block_path} is not a bump-sources block")

starts = [index for index, line in enumerate(lines) if line.strip() == BEGIN]
ends = [index for index, line in enumerate(lines) if line.strip() == END]
if len(starts) > 1 or len(ends) > 1 or len(starts) != len(ends) or (starts and ends[0] < starts[0]):
    sys.exit(f"BUMP_SOURCES FAIL {config_path} has broken bump-sources markers")

# A new block goes last, after every other table
if starts:
    lines[starts[0]:ends[0] + 1] = block
else:
    while lines and not lines[-1].strip():
        lines.pop()
    lines += [""] + block
text = "\n".join(lines) + "\n"

# A second [power] table elsewhere would make the file unreadable.
try:
    tomllib.loads(text)
except tomllib.TOMLDecodeError as error:
    sys.exit(f"BUMP_SOURCES FAIL {config_path} would not parse with the new block: {error}")

with open(config_path, "w") as handle:
    handle.write(text)
print(f"bump_sources: {config_path} updated")
