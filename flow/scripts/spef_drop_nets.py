"""Copy a SPEF file for timing a clock edit on the extracted layout.

The second ECO round splits clock leaves of a routed database and then
times it on the first round's extraction. Read back in full, the
extraction would give an edited net the wire of its old pins and would
leave the pins that moved to a new net without wire. This copy

- leaves out the parasitics of the named nets, so that the session's
  estimate stands for them, and
- joins each new leaf buffer's input to the extracted wire of the tree net
  above it, at the input pin of the leaf buffer that it stands beside,
  through a 1 mOhm resistor, so that the copy sees the routed wire that
  reaches that place. Without this, the copy's input has no wire at all.

Usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt [JOINS.txt]

NETS.txt names one net a line, as the database names it. JOINS.txt has a
line 'NET NEW_INST:PIN OLD_INST:PIN' for each new input: NET is the tree
net, OLD_INST:PIN a pin of it in the SPEF. A named net that the SPEF does
not hold is listed and counted; the run fails when the SPEF holds none of
the named nets, when a joined net or old pin is not in it, or when a
section is cut short.
"""

import sys


def unescape(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"spef_drop_nets: FAIL, {message}")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, target, listing = sys.argv[1:4]
    with open(listing) as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}
    joins = {}
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if len(words) != 3 or ":" not in words[1] or ":" not in words[2]:
                    fail(f"unparsed join line: {line.strip()}")
                joins.setdefault(unescape(words[0]), []).append((words[1], unescape(words[2])))
    names = {}
    indices = {}
    dropped = set()
    joined = 0
    joined_nets = set()
    in_map = False
    skipping = False
    kept_nets = 0
    pending = None  # joins of the net being copied
    section = ""
    largest_res = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = unescape(words[1])
                    indices[unescape(words[1])] = words[0]
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    fail(f"unparsed line: {line.strip()}")
                name = names.get(words[1], unescape(words[1]))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
                    continue
                kept_nets += 1
                pending = joins.get(name)
                if pending:
                    joined_nets.add(name)
                section = ""
                largest_res = 0
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if pending is not None:
                if line.startswith("*CONN"):
                    out.write(line)
                    for new_pin, old_pin in pending:
                        out.write(f"*I {new_pin} I\n")
                    continue
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*END"):
                    if section != "res":
                        fail("a joined net has no *RES section")
                    for new_pin, old_pin in pending:
                        inst, pin = old_pin.rsplit(":", 1)
                        if inst not in indices:
                            fail(f"{inst} of a join is not in the name map")
                        largest_res += 1
                        out.write(f"{largest_res} {new_pin} {indices[inst]}:{pin} 0.001\n")
                        joined += 1
                    pending = None
                elif section == "res":
                    words = line.split()
                    if words and words[0].isdigit():
                        largest_res = max(largest_res, int(words[0]))
            out.write(line)
    if skipping:
        fail("the last dropped section has no *END")
    missing_joins = sorted(set(joins) - joined_nets)
    if missing_joins:
        fail(f"joined nets not in the SPEF: {' '.join(missing_joins)}")
    missing = sorted(wanted - dropped)
    if wanted and not dropped:
        fail(f"none of the {len(wanted)} named nets is in {source}")
    print(f"spef_drop_nets: {len(dropped)} nets left out, {kept_nets} kept, "
          f"{joined} inputs joined on {len(joined_nets)} nets, "
          f"{len(missing)} named nets not in the SPEF: {' '.join(missing)}")


if __name__ == "__main__":
    main()
