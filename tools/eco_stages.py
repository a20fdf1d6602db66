#!/usr/bin/env python3
# ===========================================================================
# eco_stages.py: pilot-only tracking change applied to gatesyn's stage netlists
# ===========================================================================
"""Writes a copy of a gatesyn stage folder with the ECO's change in every
stage netlist, for eqcheck's ladder.

Usage: eco_stages.py BASE_STAGES PATCHED_STAGES DEST_STAGES

BASE_STAGES is the folder of release 1.2's synthesis, PATCHED_STAGES that of
the patched RTL's own synthesis, which only lends the name that its first
stages give the new register. DEST_STAGES is written anew.

The ECO'd netlist keeps release 1.2's synthesis structure with the change
that flow/slc_line/eco_pilot_logic.tcl adds. The patched RTL's own synthesis
builds some operators differently, so neither stage chain joins the patched
RTL to the ECO'd netlist. This script writes a third chain: release 1.2's
stages with the same change, and the new register in the ladder's register
table.

The change, in terms of release 1.2's registers (all in u_seq):
  step_read   = access_state == 1 && access_index[2:0] == 1
  load        = step_read && access_write && access_wstrb[2]
  pilot_only <= rst_n ? (load ? access_wdata[16] : pilot_only) : 0   (clk_core)
  update_p7   takes D & (sync_p4 | ~pilot_only), which is
              sync_p4 | (loading & ~pilot_only) for D = sync_p4 | loading
  acc_rdata[16] takes (EN ? D : Q) | (step_read & pilot_only), and so does a
              flip-flop without enable, whose D holds the hold already

The early stages name registers by a hash (q$...), with the RTL names as
aliases in the first one; the later ones by their RTL names. Flip-flops are
plain or with an enable, a word or a bit each; any other form stops the
script. eqcheck believes nothing in a hint, so a fault here can only make
the proof fail, not pass.
"""

import os
import re
import shutil
import sys

READ_REGISTERS = ("access_state", "access_index", "access_write", "access_wstrb",
                  "access_wdata", "sync_p4", "update_p7", "acc_rdata")

FLOP = re.compile(r"^\s*\\\$(dff|dffe)\s+#\((.*)\)\s+(\S+)\s+\((.*)\);\s*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
WIRE = re.compile(r"^\s*wire\s+(\[(\d+):(\d+)\]\s+)?(\\\S+ |[^\s;]+)\s*;")


def fail(message):
    sys.stderr.write(f"eco_stages: {message}\n")
    sys.exit(1)


def squeeze(text):
    return text.replace(" ", "")


def aliases(read_netlist):
    """RTL name -> hash wire, from the assigns of the first stage."""
    names = {}
    with open(read_netlist) as text:
        for line in text:
            match = re.match(r"^\s*assign \\(u_seq\.\w+) += (q\$[0-9a-f]+);\s*$", line)
            if match:
                names[match.group(1)] = match.group(2)
    return names


class Stage:
    def __init__(self, path, hashes, pilot_hash):
        self.path = path
        with open(path) as source:
            self.lines = source.read().split("\n")
        if any("pilot_only" in line or "eco$" in line for line in self.lines):
            fail(f"{path} already holds the change")
        self.widths = {}
        self.last_wire = None
        for number, line in enumerate(self.lines):
            match = WIRE.match(line)
            if match:
                name = match.group(4).strip()
                width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(1) else 1
                self.widths[name] = width
                self.last_wire = number
        if self.last_wire is None:
            fail(f"{path}: no wire declarations")
        self.flops = []
        for number, line in enumerate(self.lines):
            match = FLOP.match(line)
            if match:
                pins = dict(PIN.findall(match.group(4)))
                self.flops.append((number, match.group(1), match.group(2), pins))
        # Registers go by RTL name where update_p7 is a flip-flop's Q under it.
        direct = any(squeeze(pins.get("Q", "")) == "\\u_seq.update_p7" for _, _, _, pins in self.flops)
        self.wire_of = {}
        for name in READ_REGISTERS:
            if direct:
                self.wire_of[name] = "\\u_seq." + name + " "
            else:
                key = "u_seq." + name
                if key not in hashes:
                    fail(f"no hash for {key} in the first stage")
                self.wire_of[name] = hashes[key]
        self.direct = direct
        self.pilot = "\\u_seq.pilot_only " if direct else pilot_hash
        self.has_aliases = any(re.match(r"^\s*assign \\u_seq\.update_p7 +=", line) for line in self.lines)

    def width(self, wire):
        key = wire.strip() if wire.startswith("\\") else wire
        if key not in self.widths:
            fail(f"{self.path}: wire {wire.strip()} not declared")
        return self.widths[key]

    def bit(self, name, index=0):
        """An expression for one bit of a register of the stage."""
        wire = self.wire_of[name]
        width = self.width(wire)
        if width == 1:
            if index != 0:
                fail(f"{self.path}: {name} has one bit, bit {index} asked")
            return wire
        return wire + "[" + str(index) + "]"

    def flop_of(self, name, index):
        """The flip-flop that holds a register bit, and the bit's place in it."""
        wire = self.wire_of[name]
        whole = squeeze(wire)
        single = squeeze(wire) + "[" + str(index) + "]"
        hits = []
        for flop in self.flops:
            q = squeeze(flop[3].get("Q", ""))
            if q == whole:
                hits.append((flop, index))
            elif q == single:
                hits.append((flop, 0))
        if len(hits) != 1:
            fail(f"{self.path}: {len(hits)} flip-flops hold u_seq.{name}[{index}], expected one")
        return hits[0]

    def rewire(self, name, index, tag, new_bit, opens=None):
        """Gives the flip-flop of a register bit a new next value.

        new_bit(old) takes the bit's next value as an expression and gives
        the new one; the other bits keep theirs. A flip-flop with enable is
        allowed only where opens names the term that opens it as well."""
        (number, kind, params, pins), place = self.flop_of(name, index)
        width_match = re.search(r"\.WIDTH\(32'd(\d+)\)", params)
        if width_match is None:
            fail(f"{self.path}: flip-flop of u_seq.{name} has no WIDTH")
        width = int(width_match.group(1))
        declarations = []
        logic = []
        old = f"\\eco${tag}_old "
        following = f"\\eco${tag}_next "
        changed = f"\\eco${tag}_bit "
        new = f"\\eco${tag}_new "
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations += [f"  wire {vector}{old};", f"  wire {vector}{following};",
                         f"  wire {changed};", f"  wire {vector}{new};"]

        def part(wire, bit):
            return wire + (f"[{bit}]" if width > 1 else "")

        # The stages' reader takes only names and constants inside braces,
        # so each value gets a wire of its own.
        logic.append(f"  assign {old} = {pins['D']};")
        if kind == "dff":
            logic.append(f"  assign {following} = {old};")
            enable = None
        else:
            if opens is None:
                fail(f"{self.path}: u_seq.{name} has an enable")
            hold = f"\\eco${tag}_hold "
            enable = f"\\eco${tag}_enable "
            declarations += [f"  wire {vector}{hold};", f"  wire {enable};"]
            logic.append(f"  assign {hold} = {pins['Q']};")
            if "EN_POLARITY(1'h1)" in params:
                logic.append(f"  assign {following} = {pins['EN']} ? {old} : {hold};")
            elif "EN_POLARITY(1'h0)" in params:
                logic.append(f"  assign {following} = {pins['EN']} ? {hold} : {old};")
            else:
                fail(f"{self.path}: enable polarity of u_seq.{name} not found")
        logic.append(f"  assign {changed} = {new_bit(part(following, place))};")
        if width > 1:
            bits = [part(following, bit) for bit in range(width)]
            bits[place] = changed
            logic.append(f"  assign {new} = {{ " + ", ".join(reversed(bits)) + " };")
        else:
            logic.append(f"  assign {new} = {changed};")
        line = self.lines[number]
        line = re.sub(r"\.D\([^()]*\)", lambda m: f".D({new})", line, count=1)
        if enable is not None:
            # The enable opens for the new bit as well, with its polarity kept.
            if "EN_POLARITY(1'h1)" in params:
                logic.append(f"  assign {enable} = {pins['EN']} | {opens};")
            else:
                logic.append(f"  assign {enable} = {pins['EN']} & ~{opens};")
            line = re.sub(r"\.EN\([^()]*\)", lambda m: f".EN({enable})", line, count=1)
        self.lines[number] = line
        return declarations, logic

    def patch(self):
        declarations = ["  wire \\eco$step_read ;", "  wire \\eco$load ;", "  wire \\eco$po_next ;",
                        "  wire \\eco$po_read ;", f"  wire {self.pilot};"]
        logic = [
            "  assign \\eco$step_read  = " + " & ".join([
                self.bit("access_state", 0), "~" + self.bit("access_state", 1), "~" + self.bit("access_state", 2),
                self.bit("access_index", 0), "~" + self.bit("access_index", 1), "~" + self.bit("access_index", 2)]) + ";",
            "  assign \\eco$load  = \\eco$step_read  & " + self.bit("access_write") + " & "
            + self.bit("access_wstrb", 2) + ";",
            f"  assign \\eco$po_next  = rst_n & (\\eco$load  ? {self.bit('access_wdata', 16)} : {self.pilot});",
            "  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) \\eco$pilot_only  "
            f"(.CLK(clk_core),.D(\\eco$po_next ),.Q({self.pilot}));",
            f"  assign \\eco$po_read  = \\eco$step_read  & {self.pilot};",
        ]
        if self.direct:
            declarations.append("  wire \\q$u_seq.pilot_only ;")
            logic.append("  assign \\q$u_seq.pilot_only  = \\u_seq.pilot_only ;")
        elif self.has_aliases:
            declarations.append("  wire \\u_seq.pilot_only ;")
            logic.append(f"  assign \\u_seq.pilot_only  = {self.pilot};")
        sync = self.bit("sync_p4")
        more_declarations, more_logic = self.rewire(
            "update_p7", 0, "update", lambda old: f"({old} & ({sync} | ~{self.pilot}))")
        declarations += more_declarations
        logic += more_logic
        more_declarations, more_logic = self.rewire(
            "acc_rdata", 16, "read", lambda old: f"({old} | \\eco$po_read )", "\\eco$po_read ")
        declarations += more_declarations
        logic += more_logic

        end = [i for i, line in enumerate(self.lines) if line.strip() == "endmodule"]
        if len(end) != 1:
            fail(f"{self.path}: {len(end)} endmodule lines, expected one")
        lines = self.lines[:end[0]] + logic + self.lines[end[0]:]
        lines = lines[:self.last_wire + 1] + declarations + lines[self.last_wire + 1:]
        return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_stages.py BASE_STAGES PATCHED_STAGES DEST_STAGES")
    source, patched, dest = sys.argv[1:]
    with open(os.path.join(source, "ladder.txt")) as text:
        table = text.read().split("\n")
    stages = [line.split("\t")[2] for line in table if line.startswith("stage\t")]
    if not stages or stages[0] != "read.v":
        fail("ladder.txt: the stages do not begin with read.v")
    hashes = aliases(os.path.join(source, stages[0]))
    pilot = aliases(os.path.join(patched, "read.v")).get("u_seq.pilot_only")
    if pilot is None:
        fail("the patched synthesis's first stage names no u_seq.pilot_only")

    if os.path.exists(dest):
        shutil.rmtree(dest)
    os.makedirs(dest)
    shutil.copy(os.path.join(source, "hints.lec"), dest)
    for stage in stages:
        with open(os.path.join(dest, stage), "w") as out:
            out.write(Stage(os.path.join(source, stage), hashes, pilot).patch())

    # The register table gets the new register as the patched RTL's own
    # synthesis lists it.
    header = [i for i, line in enumerate(table) if line.startswith("# source\t")]
    if len(header) != 1:
        fail("ladder.txt: register table header not found")
    row = "u_seq.pilot_only\tkept\tu_seq.pilot_only$_SDFFE_PP0P_\tQN\tinverted\t-"
    table.insert(header[0] + 1, row)
    with open(os.path.join(dest, "ladder.txt"), "w") as out:
        out.write("\n".join(table))
    print(f"eco_stages: {len(stages)} stage netlists patched")


if __name__ == "__main__":
    main()
