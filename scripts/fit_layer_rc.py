#!/usr/bin/env python3
"""Fits wire resistance and capacitance per um of each routing layer to an extraction.

Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef

Reads each signal net's routed segments from the DEF and its total wire capacitance and
summed resistance from the SPEF (OpenRCX, PIN_CAP NONE), and solves by least squares, over nets
of at least 200 um, for the resistance per um of Metal2 to Metal5 and per via, and the
capacitance per um of each layer (the flow's estimates have no capacitance per via). Prints the
lines of flow/set_rc.tcl, whose values the flow's estimates before routing use."""
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_def(path):
    units = 1000.0
    nets = {}
    name = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = {"len": dict.fromkeys(LAYERS, 0.0), "vias": 0, "signal": "USE SIGNAL" in text}
            continue
        if name is None:
            continue
        if "USE " in text and "USE SIGNAL" not in text:
            nets[name]["signal"] = False
        match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
        if not match:
            continue
        layer, rest = match.groups()
        points = point.findall(rest)
        after = point.sub("", rest).split()
        if after and not after[0].startswith(("+", ";")) and not after[0].startswith("RECT"):
            nets[name]["vias"] += 1
        if len(points) >= 2 and layer in LAYERS:
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))
            nets[name]["len"][layer] += length / units
    return nets


def read_spef(path):
    names = {}
    totals = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            match = re.match(r"\*(\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            _, ref, cap = line.split()[:3]
            current = names.get(ref.lstrip("*"), ref)
            totals[current] = [float(cap), 0.0]
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
        elif section == "res" and line.strip():
            totals[current][1] += float(line.split()[3])
    return totals


def main():
    nets = read_def(sys.argv[1])
    totals = read_spef(sys.argv[2])
    rows, caps, ress = [], [], []
    for name, net in nets.items():
        key = name.replace("\\", "")
        length = sum(net["len"].values())
        if not net["signal"] or length < 200.0 or key not in totals:
            continue
        rows.append([net["len"][layer] for layer in LAYERS] + [net["vias"]])
        caps.append(totals[key][0])
        ress.append(totals[key][1])
    a = numpy.array(rows)
    c_fit = numpy.linalg.lstsq(a[:, :4], numpy.array(caps), rcond=None)[0]
    r_fit = numpy.linalg.lstsq(a, numpy.array(ress), rcond=None)[0]
    print(f"# {len(rows)} nets of at least 200 um")
    for label, predicted, values in (("capacitance", a[:, :4] @ c_fit, caps), ("resistance", a @ r_fit, ress)):
        error = numpy.abs(predicted - numpy.array(values)) / numpy.maximum(numpy.array(values), 1e-12)
        print(f"# {label}: median error {numpy.median(error) * 100:.1f}%, 90th percentile {numpy.percentile(error, 90) * 100:.1f}%")
    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {r_fit[index] / 1000.0:.4e} -capacitance {c_fit[index]:.4e}")
    for via in ("Via1", "Via2", "Via3", "Via4"):
        print(f"set_layer_rc -via {via} -resistance {r_fit[4] / 1000.0:.4e}")


if __name__ == "__main__":
    main()
