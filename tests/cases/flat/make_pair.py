#!/usr/bin/env python3
import argparse
import pathlib

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""

STAGE_V = """module stage (clk, d, q);
  input clk;
  input d;
  output q;

  wire launched;
  wire inverted;
  wire restored;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launched));
  INVx1_ASAP7_75t_L first (.A(launched), .Y(inverted));
  INVx1_ASAP7_75t_L second (.A(inverted), .Y(restored));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(restored), .QN(q));
endmodule
"""

PAIR_V = """module pair (clk, in, out);
  input clk;
  input in;
  output out;

  wire crossing;
  wire driven;

  stage u_first (.clk(clk), .d(in), .q(crossing));
  BUFx2_ASAP7_75t_L link (.A(crossing), .Y(driven));
  stage u_second (.clk(clk), .d(driven), .q(out));
endmodule
"""


def chain(net, driver, loads, segments):
    """A net as a chain of (resistance, capacitance) segments from its driver, loads at the far end
    of the segment given with each load."""
    lines = [f"*D_NET {net} {sum(c for _, c in segments):.3f}", "*CONN"]
    for kind, name, direction in [driver] + [load[:3] for load in loads]:
        lines.append(f"*{kind} {name} {direction}")
    lines.append("*CAP")
    for index, (_, capacitance) in enumerate(segments, 1):
        lines.append(f"{index} {net}:{index} {capacitance:.3f}")
    lines.append("*RES")
    count = 0
    previous = driver[1]
    for index, (resistance, _) in enumerate(segments, 1):
        count += 1
        lines.append(f"{count} {previous} {net}:{index} {resistance:g}")
        previous = f"{net}:{index}"
        for load in loads:
            if load[3] == index:
                count += 1
                lines.append(f"{count} {net}:{index} {load[1]} 10")
    lines.append("*END")
    return "\n".join(lines) + "\n"


def spef(design, ports, nets):
    text = HEADER.format(design=design, ports="\n".join(ports))
    return text + "\n" + "\n".join(nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)

    stage = spef("stage", ["clk I", "d I", "q O"], [
        chain("clk", ("P", "clk", "I"), [("I", "launch:CLK", "I", 1), ("I", "capture:CLK", "I", 2)],
              [(30, 0.002), (30, 0.002)]),
        chain("d", ("P", "d", "I"), [("I", "launch:D", "I", 1)], [(40, 0.002)]),
        chain("launched", ("I", "launch:QN", "O"), [("I", "first:A", "I", 1)], [(20, 0.001)]),
        chain("inverted", ("I", "first:Y", "O"), [("I", "second:A", "I", 1)], [(20, 0.001)]),
        chain("restored", ("I", "second:Y", "O"), [("I", "capture:D", "I", 1)], [(20, 0.001)]),
        chain("q", ("I", "capture:QN", "O"), [("P", "q", "O", 1)], [(40, 0.002)]),
    ])
    pair = spef("pair", ["clk I", "in I", "out O"], [
        chain("clk", ("P", "clk", "I"), [("I", "u_first:clk", "I", 1), ("I", "u_second:clk", "I", 2)],
              [(50, 0.003), (50, 0.003)]),
        chain("in", ("P", "in", "I"), [("I", "u_first:d", "I", 1)], [(40, 0.002)]),
        chain("crossing", ("I", "u_first:q", "O"), [("I", "link:A", "I", 2)], [(100, 0.004), (100, 0.004)]),
        chain("driven", ("I", "link:Y", "O"), [("I", "u_second:d", "I", 1)], [(80, 0.004)]),
        chain("out", ("I", "u_second:q", "O"), [("P", "out", "O", 1)], [(40, 0.002)]),
    ])

    (folder / "stage.v").write_text(STAGE_V)
    (folder / "pair.v").write_text(PAIR_V)
    (folder / "stage.spef").write_text(stage)
    (folder / "pair.spef").write_text(pair)


if __name__ == "__main__":
    main()
