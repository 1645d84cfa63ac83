# ==============================================================================
# bad_abstract.py    Top abstract with its reserved layer spoilt
# ==============================================================================
# bad_abstract.py whole_die|bare TARGETS ABSTRACT OUT
# whole_die blocks the reserved layer over the whole macro, as the writer's
# occupied-layer mode does; bare drops every shape of that layer, pins
# included, so that the layout's metal there lies outside the abstract.

import re
import sys


def main(case, targets_file, abstract_file, out_file):
    layer = re.search(r"^\s*set\s+target\(reserved_tracks\)\s+\{(\S+)\s", open(targets_file).read(),
                      re.MULTILINE).group(1)
    text = open(abstract_file).read()
    shapes = re.compile(rf"^( *)LAYER {re.escape(layer)} ;\n(?:\1 +RECT [^\n]*\n)+", re.MULTILINE)
    obs = text.rindex("\n  OBS\n")
    if case == "whole_die":
        width, height = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE).groups()
        body = shapes.sub("", text[obs:])
        end = body.index("\n  END\n")
        body = body[:end + 1] + f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n" + body[end + 1:]
        text = text[:obs] + body
    elif case == "bare":
        text, count = shapes.subn("", text)
        if count == 0:
            sys.exit(f"bad_abstract: no {layer} shapes in {abstract_file}")
    else:
        sys.exit(f"bad_abstract: unknown case {case}")
    open(out_file, "w").write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
