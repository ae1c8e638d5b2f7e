import argparse
import collections
import csv
import os
import re
import sys

CORE = "clk_core"
BUS = "clk_bus"

# the edges at which a path from a reset asserting at edge e is captured, by the reset and the endpoint's
# clock: the first edge of the endpoint's clock after e. The port reset is the core reset passed on by a latch
# on the bus clock, so it asserts at a bus edge
CASES = {
    "core_next": "core reset, first core edge after it asserts",
    "core_bus_between": "core reset asserted between bus edges, the bus edge that follows",
    "core_bus_on": "core reset asserted at a bus edge, the bus edge after that",
    "bus_core_next": "bus reset, first core edge after it asserts",
    "bus_next": "bus reset, first bus edge after it asserts",
    "port_core_next": "port reset, first core edge after it asserts",
    "port_bus_next": "port reset, first bus edge after it asserts",
}
ROLES = ["core", "bus", "port"]

CHECKED_PORTS = ["axil_awready", "axil_wready", "axil_arready", "link0_ready", "link1_ready", "link2_ready",
                 "link3_ready", "drain_tvalid", "axil_bvalid", "axil_rvalid", "axil_bresp[0]", "axil_bresp[1]",
                 "axil_rresp[0]", "axil_rresp[1]"]
SRAM_ENABLES = ["A_MEN", "A_WEN", "A_REN"]
COMMANDS = ["u_regs.cmd_start", "u_regs.cmd_flush", "u_regs.cmd_clear_image", "u_regs.cmd_clear_last",
            "u_regs.counters_clear"]
TABLE_COLUMNS = ["reset", "clock", "check", "class", "slack", "startpoint", "through", "endpoint", "gated"]


def fail(text):
    sys.exit("reset model: " + text)


def read_lists(path):
    lists = {"synchronizer": {}, "latch": {}, "register": {}, "clock_gate": {}, "macro": {}, "port": {}}
    with open(path) as handle:
        rows = list(csv.reader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows or rows[0] != ["kind", "name", "clock", "gate", "resets"]:
        fail("%s does not start with the lists' header" % path)
    for row in rows[1:]:
        if len(row) != 5 or row[0] not in lists:
            fail("%s: line not understood: %s" % (path, "\t".join(row)))
        kind, name, clock, gate, resets = row
        lists[kind][name] = {"clock": clock, "gate": None if gate == "-" else gate,
                             "resets": [] if resets == "-" else resets.split(",")}
    for kind in ("synchronizer", "register", "clock_gate", "macro"):
        if not lists[kind]:
            fail("%s lists no %s" % (path, kind.replace("_", " ")))
    return lists


def read_table(path):
    with open(path) as handle:
        rows = list(csv.reader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows or rows[0] != TABLE_COLUMNS:
        fail("%s does not start with the reset path header" % path)
    table = [dict(zip(TABLE_COLUMNS, row)) for row in rows[1:]]
    if not table:
        fail("%s holds no path" % path)
    for row in table:
        if row["check"] != "setup":
            fail("%s holds a %s path; the model reads setup tables" % (path, row["check"]))
    return table


def case_of(role, end_clock, slack, core_period):
    """The cases in which the endpoint misses, for one grade's slack."""
    cases = []
    if role == "core" and end_clock == CORE and slack < 0:
        cases.append("core_next")
    elif role == "core" and end_clock == BUS:
        # the timer takes the core edge between bus edges; a core edge that is a bus edge leaves a core period more
        if slack < 0:
            cases.append("core_bus_between")
        if slack + core_period < 0:
            cases.append("core_bus_on")
    elif role == "bus" and slack < 0:
        cases.append("bus_core_next" if end_clock == CORE else "bus_next")
    elif role == "port" and slack < 0:
        cases.append("port_core_next" if end_clock == CORE else "port_bus_next")
    return cases


def rtl_reference(cell):
    """Variable and bit of the register that the netlist cell holds."""
    name = re.sub(r"\$.*$", "", cell)
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    if found and "." in found.group(1):
        return found.group(1), int(found.group(2))
    return name, None


def netlist_path(name):
    return "u_bench.dut.\\%s " % name


def rtl_path(name):
    return "u_bench.dut." + name


def group_name(cell):
    return re.sub(r"\[\d+\]", "[*]", rtl_reference(cell)[0])


def main():
    parser = argparse.ArgumentParser(description="unknown-value model of the reset paths through clear pins")
    parser.add_argument("--lists", required=True)
    parser.add_argument("--table", action="append", required=True, metavar="GRADE:PERIOD:FILE")
    parser.add_argument("--design", choices=["source", "netlist"], required=True)
    parser.add_argument("--out", required=True, help="folder for missing.tsv and reset_x_model.svh")
    args = parser.parse_args()

    lists = read_lists(args.lists)
    registers = lists["register"]
    resets = {}
    for name, entry in lists["synchronizer"].items():
        if len(entry["resets"]) != 1 or entry["clock"] not in (CORE, BUS):
            fail("synchronizer %s has no single reset and clock" % name)
        resets[entry["resets"][0]] = {"second": name, "clock": entry["clock"],
                                      "role": "core" if entry["clock"] == CORE else "bus"}
    if sorted(entry["clock"] for entry in resets.values()) != [BUS, CORE]:
        fail("the lists name synchronizers on %s" % ", ".join(entry["clock"] for entry in resets.values()))
    reset_of_role = {entry["role"]: reset for reset, entry in resets.items()}

    # the port reset: a latch on the bus clock that passes the core reset on to clear pins of its own
    if len(lists["latch"]) > 1:
        fail("the lists name %d reset latches; the model takes one" % len(lists["latch"]))
    for name, entry in lists["latch"].items():
        if entry["clock"] != BUS or entry["resets"] != [reset_of_role["core"]]:
            fail("latch %s does not pass %s on %s" % (name, reset_of_role["core"], BUS))
        resets[name] = {"second": name, "clock": BUS, "role": "port"}
        reset_of_role["port"] = name
    cleared = {reset: sorted(name for name, entry in registers.items() if reset in entry["resets"]) for reset in resets}
    for name, entry in registers.items():
        if any(reset not in resets for reset in entry["resets"]):
            fail("register %s is cleared by %s, which is no synchronizer or latch" % (name, ",".join(entry["resets"])))
    for reset, names in cleared.items():
        if not names:
            fail("no register is cleared by %s" % reset)

    # missing endpoints, over both grades
    missing = collections.OrderedDict((case, collections.OrderedDict()) for case in CASES)
    slacks = collections.defaultdict(dict)
    grades = []
    unchecked = collections.Counter()
    for spec in args.table:
        try:
            grade, period, path = spec.split(":", 2)
            period = float(period)
        except ValueError:
            fail("--table takes GRADE:PERIOD:FILE, not %s" % spec)
        grades.append(grade)
        for row in read_table(path):
            reset = row["reset"]
            if reset not in resets:
                fail("%s: reset %s has no synchronizer in the lists" % (path, reset))
            if row["startpoint"] != resets[reset]["second"] + "/Q":
                fail("%s: path from %s, not from the synchronizer %s" % (path, row["startpoint"], resets[reset]["second"]))
            if row["gated"] not in ("yes", "no"):
                fail("%s: gated is %s" % (path, row["gated"]))
            if row["class"] in ("check", "scan_data", "cleared_register") or row["gated"] == "yes":
                continue
            end = row["endpoint"]
            if row["class"] == "port":
                kind, name, pin = "port", end, None
                if name not in lists["port"]:
                    fail("%s: port %s is not in the lists" % (path, name))
                clock = lists["port"][name]["clock"]
            else:
                name, _, pin = end.rpartition("/")
                kind = {"other_register": "register", "clock_gate": "clock_gate", "sram": "macro"}.get(row["class"])
                if kind is None:
                    fail("%s: class %s not understood" % (path, row["class"]))
                if kind == "register" and pin != "D" or kind == "clock_gate" and pin != "GATE":
                    fail("%s: a %s ends at pin %s" % (path, row["class"], pin))
                if name not in lists[kind]:
                    fail("%s: %s %s is not in the lists" % (path, kind.replace("_", " "), name))
                clock = lists[kind][name]["clock"]
            if clock not in (CORE, BUS):
                fail("%s: %s has no clock" % (path, end))
            slack = float(row["slack"])
            slacks[(reset, end)][grade] = slack
            for case in case_of(resets[reset]["role"], clock, slack, period):
                missing[case].setdefault(end, {"kind": kind, "name": name, "pin": pin, "class": row["class"],
                                               "clock": clock, "through": row["through"], "reset": reset})
            if kind == "port" and name not in CHECKED_PORTS and slack < 0:
                unchecked[name] += 1

    case_reset = {case: reset_of_role.get(case.split("_")[0]) for case in CASES}

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "missing.tsv"), "w") as handle:
        handle.write("# written by %s from %s\n" % (os.path.relpath(__file__), " ".join([args.lists] + args.table)))
        for case, text in CASES.items():
            handle.write("# %s: %s\n" % (case, text))
        handle.write("\t".join(["case", "class", "endpoint", "clock", "through", "behind"]
                               + ["slack_%s" % grade for grade in grades]) + "\n")
        for case, entries in missing.items():
            for end, entry in entries.items():
                behind = ""
                if entry["kind"] == "clock_gate":
                    behind = str(sum(1 for register in registers.values() if register["gate"] == entry["name"]))
                timed = slacks[(entry["reset"], end)]
                handle.write("\t".join([case, entry["class"], end, entry["clock"], entry["through"], behind]
                                       + ["%.4f" % timed[grade] if grade in timed else "" for grade in grades]) + "\n")

    writer = ModelWriter(args.design, lists, resets, cleared, missing, case_reset)
    names, model = writer.texts()
    with open(os.path.join(args.out, "reset_x_names.svh"), "w") as handle:
        handle.write(names)
    with open(os.path.join(args.out, "reset_x_model.svh"), "w") as handle:
        handle.write(model)

    for case, entries in missing.items():
        kinds = collections.Counter(entry["class"] for entry in entries.values())
        print("reset model %s: %s" % (case, ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))
                                      or "nothing misses"))
    for name, count in sorted(unchecked.items()):
        print("reset model: port %s misses but is not checked" % name)
    print("reset model: %s; written to %s" % (", ".join(
        "%d registers cleared by %s" % (len(cleared[reset_of_role[role]]), reset_of_role[role])
        for role in ROLES if role in reset_of_role), args.out))


class ModelWriter:
    """The bench's view of the model, as tasks and functions over hierarchical names."""

    def __init__(self, design, lists, resets, cleared, missing, case_reset):
        self.design = design
        self.lists = lists
        self.resets = resets
        self.cleared = cleared
        self.missing = missing
        self.case_reset = case_reset
        self.lines = []
        self.variables = collections.OrderedDict()
        self.groups = collections.OrderedDict()
        self.late_most = 0
        self.behind_most = 0

    def emit(self, text=""):
        self.lines.append(text)

    def path(self, name):
        return netlist_path(name) if self.design == "netlist" else rtl_path(name)

    def output(self, cell):
        if self.design == "netlist":
            return self.path(cell) + ".Q"
        variable, bit = rtl_reference(cell)
        return rtl_path(variable) + ("" if bit is None else "[%d]" % bit)

    def variable(self, cell):
        """Index of the source variable that holds a register, with its bits declared once."""
        name, bit = rtl_reference(cell)
        if name not in self.variables:
            self.variables[name] = len(self.variables)
        return self.variables[name], name, bit

    def group(self, cell, kind):
        key = (group_name(cell), kind)
        if key not in self.groups:
            self.groups[key] = len(self.groups)
        return self.groups[key]

    def reset_index(self, reset):
        return ROLES.index(self.resets[reset]["role"])

    def clock_signal(self, cell):
        if self.design == "netlist":
            return self.path(cell) + ".CLK"
        gate = self.lists["register"][cell]["gate"]
        if gate:
            return rtl_path(gate) + ".GCLK"
        return "u_bench.dut." + self.lists["register"][cell]["clock"]

    def held_by_clear(self, cell):
        """Expression that is true while a reset that clears the register holds it."""
        terms = ["!reset_view[%d]" % self.reset_index(reset) for reset in self.lists["register"][cell]["resets"]]
        return " || ".join(terms) if terms else "1'b0"

    def texts(self):
        self.synchronizers()
        self.windows()
        self.case_tasks()
        self.unknown_at_end()
        self.checked_outputs()
        body = self.lines
        self.lines = []
        self.declarations()
        return "\n".join(self.lines) + "\n", "\n".join(body) + "\n"

    def declarations(self):
        if self.design == "source":
            for name, index in self.variables.items():
                self.emit("logic [$bits(%s)-1:0] held_%d, work_%d;" % (rtl_path(name), index, index))
        names = ['"%s %s"' % (kind, name) for (name, kind) in self.groups] or ['"none"']
        self.emit("localparam int GROUPS = %d;" % len(names))
        self.emit("string group_names [GROUPS] = '{%s};" % ", ".join(names))
        self.emit("localparam int CASES = %d;" % len(self.missing))
        self.emit("string case_names [CASES] = '{%s};" % ", ".join('"%s"' % case for case in self.missing))
        self.emit("int case_resets [CASES] = '{%s};" % ", ".join(
            str(ROLES.index(case.split("_")[0])) for case in self.missing))
        self.emit("localparam int MACROS = %d;" % len(self.lists["macro"]))
        self.emit("string macro_names [MACROS] = '{%s};" % ", ".join('"%s"' % name for name in sorted(self.lists["macro"])))
        self.emit("string command_names [%d] = '{%s};" % (len(COMMANDS), ", ".join(
            '"%s"' % command.split(".")[-1] for command in COMMANDS)))
        self.emit("bit clock_before [%d];" % max(1, self.late_most))
        self.emit("bit differs_before [%d];" % max(1, self.behind_most))

    def synchronizers(self):
        seconds = {entry["role"]: entry["second"] for entry in self.resets.values()}
        # without a reset latch the port reset never asserts
        port = "%s.Q" % self.path(seconds["port"]) if "port" in seconds else "1'b1"
        self.emit("// synchronized resets, core then bus, and the port reset")
        self.emit("function automatic logic [2:0] reset_state();")
        self.emit("  return {%s, %s, %s};" % (port, self.output(seconds["bus"]), self.output(seconds["core"])))
        self.emit("endfunction")
        self.emit()

    def windows(self):
        self.emit("// cleared registers of one reset made unknown for a moment and put back, for the outputs that miss")
        for operation in ("unknown", "restore"):
            self.emit("task automatic cleared_%s(int reset);" % operation)
            self.emit("  case (reset)")
            for reset, names in self.cleared.items():
                self.emit("    %d: begin" % self.reset_index(reset))
                if self.design == "netlist":
                    for cell in names:
                        if operation == "unknown":
                            self.emit("      force %s.Q = 1'bx;" % self.path(cell))
                        else:
                            self.emit("      release %s.Q;" % self.path(cell))
                else:
                    bits = collections.OrderedDict()
                    for cell in names:
                        index, name, bit = self.variable(cell)
                        bits.setdefault((index, name), []).append(bit)
                    for (index, name), members in bits.items():
                        target = rtl_path(name)
                        if operation == "unknown":
                            self.emit("      held_%d = %s;" % (index, target))
                            self.emit("      work_%d = held_%d;" % (index, index))
                            for bit in members:
                                self.emit("      work_%d%s = 1'bx;" % (index, "" if bit is None else "[%d]" % bit))
                            self.emit("      force %s = type(%s)'(work_%d);" % (target, target, index))
                        else:
                            self.emit("      force %s = type(%s)'(held_%d);" % (target, target, index))
                            self.emit("      release %s;" % target)
                self.emit("    end")
            self.emit("    default: ;")
            self.emit("  endcase")
            self.emit("endtask")
            self.emit()

    def case_tasks(self):
        self.emit("// registers that miss, sampled before the edge and made unknown after it")
        for phase in ("before", "after"):
            self.emit("task automatic case_%s(int index);" % phase)
            self.emit("  case (index)")
            for number, (case, entries) in enumerate(self.missing.items()):
                self.emit("    %d: begin" % number)
                self.case_body(case, entries, phase)
                self.emit("    end")
            self.emit("    default: ;")
            self.emit("  endcase")
            self.emit("endtask")
            self.emit()

    def case_body(self, case, entries, phase):
        reset = self.case_reset[case]
        late = [entry["name"] for entry in entries.values() if entry["kind"] == "register"]
        gates = [entry["name"] for entry in entries.values() if entry["kind"] == "clock_gate"]
        # a register whose data pin also misses is taken as wholly unknown below, wherever the gate may pass
        behind = collections.OrderedDict()
        for gate in gates:
            behind[gate] = [name for name, entry in self.lists["register"].items()
                            if entry["gate"] == gate and reset not in entry["resets"] and name not in late]
        self.late_most = max(self.late_most, len(late))
        self.behind_most = max(self.behind_most, sum(len(names) for names in behind.values()))

        # a register whose own data pin misses takes an unknown value where its clock ticks, or may tick
        # because its clock gate misses too
        for number, cell in enumerate(late):
            clock = self.clock_signal(cell)
            gate = self.lists["register"][cell]["gate"]
            if phase == "before":
                self.emit("      clock_before[%d] = %s === 1'b0;" % (number, clock))
                continue
            if self.design == "netlist" and gate in behind:
                self.emit("      if (!(%s)) begin" % self.held_by_clear(cell))
            else:
                self.emit("      if (clock_before[%d] && %s === 1'b1 && !(%s)) begin"
                          % (number, clock, self.held_by_clear(cell)))
            self.deposit(cell, self.group(cell, "register"))
            self.emit("      end")

        # behind a clock gate that misses, a register may or may not load, so it is unknown where it would change
        number = 0
        for gate, names in behind.items():
            if self.design == "netlist":
                # the register would load its data pin, so it is unknown where that differs from its output
                for cell in names:
                    if phase == "before":
                        self.emit("      differs_before[%d] = %s.D !== %s.Q;" % (number, self.path(cell), self.path(cell)))
                    else:
                        self.emit("      if (differs_before[%d] && !(%s)) begin" % (number, self.held_by_clear(cell)))
                        self.deposit(cell, self.group(cell, "clock_gate"))
                        self.emit("      end")
                    number += 1
                continue
            variables = collections.OrderedDict()
            for cell in names:
                index, name, bit = self.variable(cell)
                variables.setdefault((index, name), []).append((bit, cell))
            if phase == "before":
                # the gate is made to pass, so that the edge shows the value that each register would load
                for (index, name) in variables:
                    self.emit("      held_%d = %s;" % (index, rtl_path(name)))
                self.emit("      force %s.enable_latched = 1'b1;" % rtl_path(gate))
                continue
            self.emit("      release %s.enable_latched;" % rtl_path(gate))
            for (index, name), members in variables.items():
                target = rtl_path(name)
                self.emit("      work_%d = %s;" % (index, target))
                for bit, cell in members:
                    select = "" if bit is None else "[%d]" % bit
                    self.emit("      if (work_%d%s !== held_%d%s && !(%s)) begin work_%d%s = 1'bx; count_unknown(%d); end"
                              % (index, select, index, select, self.held_by_clear(cell), index, select,
                                 self.group(cell, "clock_gate")))
                self.emit("      force %s = type(%s)'(work_%d);" % (target, target, index))
                self.emit("      release %s;" % target)

    def deposit(self, cell, group):
        if self.design == "netlist":
            self.emit("        %s.notifier = %s.notifier !== 1'b1;" % (self.path(cell), self.path(cell)))
        else:
            index, name, bit = self.variable(cell)
            target = rtl_path(name)
            self.emit("        work_%d = %s;" % (index, target))
            self.emit("        work_%d%s = 1'bx;" % (index, "" if bit is None else "[%d]" % bit))
            self.emit("        force %s = type(%s)'(work_%d);" % (target, target, index))
            self.emit("        release %s;" % target)
        self.emit("        count_unknown(%d);" % group)

    def unknown_at_end(self):
        self.emit("// registers of the model still unknown at the end of the run")
        self.emit("task automatic unknown_at_end();")
        seen = set()
        for case, entries in self.missing.items():
            reset = self.case_reset[case]
            late = [entry["name"] for entry in entries.values() if entry["kind"] == "register"]
            for cell in late:
                if cell not in seen:
                    seen.add(cell)
                    self.emit("  if ($isunknown(%s)) group_end[%d]++;" % (self.output(cell), self.group(cell, "register")))
            for entry in entries.values():
                if entry["kind"] != "clock_gate":
                    continue
                for name, register in self.lists["register"].items():
                    if register["gate"] == entry["name"] and reset not in register["resets"] and name not in late \
                            and name not in seen:
                        seen.add(name)
                        self.emit("  if ($isunknown(%s)) group_end[%d]++;" % (self.output(name), self.group(name, "clock_gate")))
        self.emit("endtask")
        self.emit()

    def checked_outputs(self):
        macros = sorted(self.lists["macro"])
        self.emit("// checked outputs: SRAM enables, then the command registers")
        self.emit("function automatic logic [3*MACROS-1:0] sram_enables();")
        pins = ["%s.%s" % (self.path(name), pin) for name in macros for pin in SRAM_ENABLES]
        self.emit("  return {%s};" % ", ".join(reversed(pins)))
        self.emit("endfunction")
        cells = []
        for command in COMMANDS:
            found = [name for name in self.lists["register"] if rtl_reference(name)[0] == command]
            if len(found) != 1:
                fail("command register %s is %d registers in the lists" % (command, len(found)))
            cells.append(found[0])
        self.emit("// power-up contents of the macros: a random word in every row")
        self.emit("task automatic fill_macros();")
        for name in macros:
            memory = "%s.i_SRAM_1P_behavioral_bm_bist.memory" % self.path(name)
            self.emit("  for (int row = 0; row < $size(%s); row++) %s[row] = {$urandom, $urandom};" % (memory, memory))
        self.emit("endtask")
        self.emit("function automatic logic [%d:0] commands();" % (len(COMMANDS) - 1))
        self.emit("  return {%s};" % ", ".join(self.output(cell) for cell in reversed(cells)))
        self.emit("endfunction")
        self.emit()

        # which checked outputs miss in each case
        self.emit("function automatic bit port_misses(int index, string name);")
        self.emit("  case (index)")
        for number, (case, entries) in enumerate(self.missing.items()):
            names = sorted(entry["name"] for entry in entries.values() if entry["kind"] == "port" and entry["name"] in CHECKED_PORTS)
            if names:
                self.emit("    %d: return name inside {%s};" % (number, ", ".join('"%s"' % name for name in names)))
        self.emit("    default: return 0;")
        self.emit("  endcase")
        self.emit("endfunction")
        self.emit("function automatic bit sram_pin_misses(int index, int pin);")
        self.emit("  case (index)")
        for number, (case, entries) in enumerate(self.missing.items()):
            indices = sorted(3 * macros.index(entry["name"]) + SRAM_ENABLES.index(entry["pin"])
                             for entry in entries.values() if entry["kind"] == "macro" and entry["pin"] in SRAM_ENABLES)
            if indices:
                self.emit("    %d: return pin inside {%s};" % (number, ", ".join(str(i) for i in indices)))
        self.emit("    default: return 0;")
        self.emit("  endcase")
        self.emit("endfunction")


if __name__ == "__main__":
    main()
