#!/usr/bin/env python3
"""Give every data input pin of a block's Liberty view a max_transition limit.

write_timing_model writes each input's setup and hold arcs as scalars, taken at an ideal input
slew, and no transition limit. The top then times a lane input behind a long wire as if its
slew were ideal: in flat run 22, crop_word[11] of lanes 3 and 7 came in at 931 ps of slew, the
lane's first buffer took 154 ps instead of about 40, and the top's sign-off read +101 ps of setup
where flat timing read -59 ps. With the limit in the view, the top's repair buffers such nets and
the top's electrical check judges them. Clock pins keep no limit here: the clock slew limit of
the constraints covers them.

The limit is 80 ps. The lane's own sign-off drives each input from a BUFx4 beside the pin. The
kit's SS table gives a BUFx2 (RVT, 2.88 fF of load) 52.3 ps behind an 80 ps input against 31.6 ps
behind 10 ps, so the view's error stays about at the lane ECO's 20 ps setup margin.

usage: lib_input_limit.py IN.lib OUT.lib
"""
import re
import sys

LIMIT_PS = 80.0


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    source, target, limit = argv[1], argv[2], LIMIT_PS
    text = open(source).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"lib_input_limit: {source} is not in ps")
    if "max_transition" in text:
        sys.exit(f"lib_input_limit: {source} already has a max_transition")
    lines = text.split("\n")
    out = []
    limited = 0
    clocks = 0
    for index, line in enumerate(lines):
        out.append(line)
        if re.fullmatch(r"\s*direction : input;", line):
            following = lines[index + 1] if index + 1 < len(lines) else ""
            if re.fullmatch(r"\s*clock : true;", following):
                clocks += 1
                continue
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}max_transition : {limit:.1f};")
            limited += 1
    inputs = len(re.findall(r"direction : input;", text))
    if limited == 0 or limited + clocks != inputs:
        sys.exit(f"lib_input_limit: {limited} limits and {clocks} clocks for {inputs} inputs in {source}")
    with open(target, "w") as stream:
        stream.write("\n".join(out))
    print(f"lib_input_limit: {limited} input pins limited to {limit:.1f} ps, {clocks} clock pin(s) left free")


if __name__ == "__main__":
    main(sys.argv)
