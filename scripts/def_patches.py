#!/usr/bin/env python3
# Vias and router patches of every regular net in a DEF, in absolute coordinates:
#   NET via NAME X Y
#   NET rect LAYER X0 Y0 X1 Y1
import re
import sys

def_path, out_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit("def_patches: no complete NETS section in %s" % def_path)
body = text[text.find("\n", start + 1) + 1:end]

vias = 0
rects = 0
with open(out_path, "w") as out:
    for statement in body.split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens) and not (tokens[index] == "ROUTED" and tokens[index - 1] == "+"):
            index += 1
        layer = None
        x = y = None
        after_point = False
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index > 0 and tokens[index - 1] != "+":
                if index + 1 < len(tokens) and tokens[index + 1] != "ROUTED":
                    break
                index += 1
                continue
            if token in ("ROUTED", "NEW"):
                layer = tokens[index + 1]
                x = y = None
                after_point = False
                index += 2
                continue
            if token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if token in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                coordinates = tokens[index + 1:close]
                x = x if coordinates[0] == "*" else int(coordinates[0])
                y = y if coordinates[1] == "*" else int(coordinates[1])
                after_point = True
                index = close + 1
                continue
            if token == "RECT":
                close = tokens.index(")", index + 2)
                box = [int(value) for value in tokens[index + 2:close]]
                out.write("%s rect %s %d %d %d %d\n" % (net, layer, x + box[0], y + box[1], x + box[2], y + box[3]))
                rects += 1
                index = close + 1
                continue
            if after_point and token not in ("(", ")", "+"):
                out.write("%s via %s %d %d\n" % (net, token, x, y))
                vias += 1
            index += 1
print("def_patches: %d vias and %d patches" % (vias, rects))
