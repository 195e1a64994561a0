#!/usr/bin/env python3
"""Hand-off view guide"""

import argparse
import os
import re
import sys
import textwrap

import views_check


def liberty_figures(path, clocks, load):
    library = views_check.read_liberty(path)
    cell = views_check.liberty_cell(library, "hcu", path)
    pins = views_check.liberty_pins(library, cell)
    figures = {"unit": library.attributes.get("time_unit", "?").strip('"')}
    for clock in clocks:
        group = pins[clock][0]
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind.endswith("clock_tree_path"):
                values = [value for table in timing.groups for value in views_check.table_values(table)]
                side = kind[:3]
                figures[(clock, side)] = min(values) if side == "min" else max(values)
        delays = views_check.clock_to_output(library, pins, clock, load)
        figures[(clock, "output")] = max(delays.values()) if delays else None
        for check in ("setup", "hold"):
            values = []
            for name, (group, attributes) in pins.items():
                for timing in group.children("timing"):
                    if (timing.attributes.get("related_pin") == clock
                            and timing.attributes.get("timing_type") == f"{check}_rising"):
                        values += [value for table in timing.groups for value in views_check.table_values(table)]
            figures[(clock, check)] = max(values) if values else None
    return figures


def number(value):
    return "none" if value is None else f"{value:.1f}"


def reflow(text):
    """Fill each plain paragraph to 76 columns, leaving headings, tables and directives as written."""
    blocks = []
    for block in text.split("\n\n"):
        lines = block.splitlines()
        if lines and all(line and line[0] not in " .=-" for line in lines):
            block = textwrap.fill(" ".join(lines), width=76, break_on_hyphens=False)
        blocks.append(block)
    return "\n\n".join(blocks)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the guide to the hand-off views")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--load", type=float, default=10.0)
    options = parser.parse_args()
    folder = options.views
    clocks = ["clk", "reg_clk"]

    with open(os.path.join(folder, "inputs.txt")) as stream:
        database, layout, stage = stream.read().split()
    macro = views_check.read_lef(os.path.join(folder, "hcu.lef"))["hcu"]
    size = macro["attributes"]["SIZE"]
    layers = {}
    supplies = {}
    for name, pin in macro["pins"].items():
        use = pin["attributes"].get("USE", ["SIGNAL"])[0]
        for layer in pin["layers"]:
            if use == "SIGNAL":
                layers.setdefault(layer, set()).add(name)
            else:
                supplies.setdefault(name, {}).setdefault(layer, 0)
                supplies[name][layer] += 1
    signal_pins = len({name for names in layers.values() for name in names})
    _, cells = views_check.read_netlist(os.path.join(folder, "hcu.v"), "hcu")
    macros = views_check.macro_cells(cells)
    layout_path = os.path.join(folder, "hcu.gds")
    empty = views_check.read_gds(layout_path)[1] if os.path.exists(layout_path) else None
    corners = {corner: liberty_figures(os.path.join(folder, f"hcu_{corner}.lib"), clocks, options.load)
               for corner in ("ss", "ff")}
    with open(os.path.join(folder, "check.txt")) as stream:
        check = stream.read().splitlines()

    sizes = []
    for name, kind in (("hcu.gds", "Layout (GDSII)"), ("hcu.lef", "Abstract (LEF)"),
                       ("hcu.v", "Netlist (Verilog)"), ("hcu_ss.lib", "Timing model, SS"),
                       ("hcu_ff.lib", "Timing model, FF"), ("hcu_ss_hold.lib", "Hold model, SS"),
                       ("hcu_ff_hold.lib", "Hold model, FF"), ("hcu_ss.spef", "Parasitics, SS"),
                       ("hcu_ff.spef", "Parasitics, FF"), ("hcu_func.sdc", "Constraints, functional mode"),
                       ("hcu_shift.sdc", "Constraints, shift mode")):
        path = os.path.join(folder, name)
        sizes.append([f"``{name}``", kind, f"{os.path.getsize(path) / 1e6:.2f} MB" if os.path.exists(path) else "missing"])

    unit = corners["ss"]["unit"].lstrip("1")
    timing_rows = []
    for corner, label in (("ss", "SS, 0.63 V, 100 C"), ("ff", "FF")):
        figures = corners[corner]
        for clock in clocks:
            timing_rows.append([label, f"``{clock}``",
                                f"{number(figures.get((clock, 'min')))} to {number(figures.get((clock, 'max')))}",
                                number(figures[(clock, "setup")]), number(figures[(clock, "hold")]),
                                number(figures[(clock, "output")])])

    if stage == "routed":
        wires = ("The clocks were propagated through the built tree and the wires annotated from that "
                 "corner's SPEF.")
        parasitics = ("``hcu_ss.spef`` and ``hcu_ff.spef`` were extracted by OpenRCX from the routed database, "
                      "each with its corner's rules. The kit has a single set of extraction rules, so the two "
                      "files carry the same resistance and capacitance.")
        references = ("The port delays count from the mean clock arrival at the block's registers, so each "
                      "refers to a register clock pin inside the block (``-reference_pin``) and stays valid "
                      "when you time the block flat from ``hcu.v`` and a SPEF.")
    else:
        wires = ("The clocks were ideal, because the database has no clock tree, and the wires were estimated "
                 "from the placement, so the insertion delays below mean nothing.")
        parasitics = "No SPEF was made from this database."
        references = ("The clocks were ideal when they were read, so the port delays count from the clock "
                      "edge at the clock pins.")
    trial = ""
    if stage != "routed":
        trial = ("\n\n**These views are a trial.** They were made with ideal clocks and a placement estimate "
                 "of the wires. Use them only to try the integration steps, never to time the chip.")

    pin_layers = ", ".join(f"{len(names)} on {layer}" for layer, names in sorted(layers.items()))
    supply_text = " and ".join(f"``{name}`` as {sum(found.values())} straps on "
                               + " and ".join(sorted(found)) for name, found in sorted(supplies.items()))
    if empty is None:
        layout_text = "No GDS was made from this database."
    elif empty:
        layout_text = ("``hcu.gds`` is the layout streamed by the flow. The register-file macros have no layout "
                       "in the kit, so these cells stand empty in it: "
                       + ", ".join(f"``{name}``" for name in empty) + ". You must replace them with the "
                       "memory's layout before you run DRC or LVS on the chip, or treat them as black boxes there.")
    else:
        layout_text = "``hcu.gds`` is the layout streamed by the flow. Every cell in it has a layout."
    metals = sorted(int(layer[1:]) for layer in set(macro["obstructions"]) if layer[1:].isdigit())
    if metals and metals == list(range(metals[0], metals[-1] + 1)):
        obstructions = f"M{metals[0]} to M{metals[-1]}"
    else:
        obstructions = " ".join(f"M{metal}" for metal in metals) or "no metal layer"
    macro_text = " and ".join(f"{count} ``{cell}`` macros" for cell, count in sorted(macros.items())) or "no macro"
    failures = next((line for line in reversed(check) if line.startswith("views_check:")), "no summary line")
    verdicts = {}
    tolerance = None
    for line in check:
        match = re.match(r"views_check: (pass|FAIL) ((?:slow|fast)_(?:setup|hold)_(?:inputs|outputs)) .*"
                         r"\(tolerance (\S+)\)", line)
        if match:
            verdicts[match.group(2)] = match.group(1).lower()
            tolerance = match.group(3)
    slack_rows = []
    for line in check:
        match = re.fullmatch(r"views_check: slack (slow|fast) (setup|hold) (inputs|outputs) model (\S+) "
                             r"compared (\S+) from (.+) difference (\S+) database (\S+)", line)
        if match:
            corner, side, group, model, compared, source, difference, database = match.groups()
            slack_rows.append([{"slow": "SS", "fast": "FF"}[corner], side,
                               "from the inputs" if group == "inputs" else "into the outputs",
                               model, compared, source, difference,
                               verdicts.get(f"{corner}_{side}_{group}", "not judged")])
    if slack_rows:
        slack_text = ("The check timed each model alone in ``sta``, in a wrapper, with the functional "
                      "constraints, and compared its worst boundary slack with the figure below, in ps, "
                      f"within {tolerance} ps. "
                      "Paths into the outputs are compared with sign-off, which reports them apart. "
                      "Sign-off gives a figure for the paths from the inputs only when its worst path "
                      "starts at an input, and otherwise the database's own figure from the session that "
                      "wrote the model is compared. The model reads hold into the outputs with the late "
                      "clock-to-output delay, so do not take the output hold margin from it.\n\n"
                      + table(["Corner", "Check", "Paths", "Model", "Compared", "Compared with", "Difference",
                               "Result"], slack_rows))
    else:
        slack_text = "The check did not compare the models' slack, so no figure is given here."

    text = f"""HCU hand-off views
==================

The halo combining unit (``hcu``) is a flat block on ASAP7 with a core clock
``clk`` of 889 ps and a register-port clock ``reg_clk`` of 10 ns that is
asynchronous to it. These views were made from ``{database}`` ({stage}
stage) and are what you need to place the block in the chip, connect its
supplies, route to its pins and time it.{trial}

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Size
""" + "\n".join(f"   * - {row[0]}\n     - {row[1]}\n     - {row[2]}" for row in sizes) + f"""

Outline and pins
----------------

The block is {size[0]} by {size[2]} um (LEF class BLOCK) and contains
{macro_text}. It has {signal_pins} signal pins, {pin_layers}. The supplies
are {supply_text}. The abstract obstructs the metal layers {obstructions},
so the chip's supply must land on the supply pins from above.

Layout
------

{layout_text}

Timing models
-------------

``hcu_ss.lib`` and ``hcu_ff.lib`` were each written by ``write_timing_model``
in an OpenROAD session in which only that corner's cell libraries were
loaded, so that the fast model carries the fast corner's clock-to-output
delays. {wires} The functional constraints were read
without their ``set_driving_cell``, because the model would otherwise count
the clock port's driver into every arc, and your own drivers are timed at the
chip level. Each input check already holds the block's own derate of its
internal data path and capture clock, because no derate of yours can reach a
check value. The delay arcs carry none, so derate them as you derate your
own cells.

``write_timing_model`` tabulates only the late clock-to-output delay. The
same session therefore writes ``hcu_ss_hold.lib`` and ``hcu_ff_hold.lib``,
which are the same models with every clock-to-output table moved to the early
arrival. Read each as the early library of its corner (``read_liberty -min``)
beside the model (``read_liberty -max``), or hold into the outputs will read
too well by the spread between the two.

Each clock pin carries its insertion delay as clock tree path arcs. Inputs
have scalar setup and hold checks, and outputs have clock-to-output tables
against load. The register file has only a typical timing view, which is
used at both corners, so every figure that includes it is an estimate. The
figures below are in {unit}, and the clock-to-output delay is read at a
load of {options.load:g} fF.

{table(["Corner", "Clock", "Insertion", "Largest setup", "Largest hold", "Largest clock to output"], timing_rows)}

{slack_text}

The models are of functional mode, so ``scan_en`` and ``test_mode`` carry no
arcs and must be held at 0. The asynchronous resets ``rst_n`` and
``reg_rst_n`` appear with a setup arc to their clock and no hold arc, which
is how the model carries their maximum delay. The supplies ``VDD`` and
``VSS`` appear as input pins without arcs, because the models are written
from the block's ports.

Parasitics
----------

{parasitics}

Constraints
-----------

``hcu_func.sdc`` and ``hcu_shift.sdc`` were written by ``write_sdc`` after the
functional constraints (``flow/sdc/func.sdc``) and the shift constraints
(``flow/sdc/shift.sdc``) were read on the same database at SS. In functional mode
``scan_en`` and ``test_mode`` are held at 0, and in shift mode at 1. {references} The
written reason for each timing exception is in the source files, which
``write_sdc`` does not copy.

Netlist
-------

``hcu.v`` is the flat netlist of the database, {sum(cells.values())}
instances, without supply connections. Fill, tap and decap cells are left
out, as the sign-off command leaves them out of its own final netlist.

Checks
------

``views_check.py`` read every view back when they were made. Its result was
``{failures}``, and its full output is in ``check.txt``.
"""
    with open(os.path.join(folder, "README.rst"), "w") as stream:
        stream.write(reflow(text))
    print(f"views_readme: wrote {os.path.join(folder, 'README.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
