import argparse
import sys
from pathlib import Path

import netlist as nl

# A signature match with too few ones or zeros can be chance, so such a net is built anew.
MIN_COUNT = 64


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def ones(value):
    return bin(value).count("1")


def reusable(value):
    return MIN_COUNT <= ones(value) <= nl.WORDS - MIN_COUNT


class Planner:
    def __init__(self, options):
        self.library = nl.read_liberty(nl.platform_dir())
        self.layout = nl.Netlist(options.frozen)
        self.patched = nl.Netlist(options.patched)
        top = self.patched.modules["dsc_link"]
        inputs = []
        for port, kind in top["ports"].items():
            if kind == "input":
                inputs += nl.expand(port, top["widths"])
        self.inputs = inputs
        self.layout_values, self.layout_registers, self.layout_drivers = nl.simulate(self.layout, self.library, inputs)
        self.values, self.registers, self.drivers = nl.simulate(self.patched, self.library, inputs)
        self.layout_by_value = {}
        for net, value in self.layout_values.items():
            if net.startswith("1'b"):
                continue
            self.layout_by_value.setdefault(value, []).append(net)
        self.cells = []
        self.terms = []
        self.nets = {}
        self.lines = []

    def say(self, line):
        print(line)
        self.lines.append(line)

    # registers

    def compare(self):
        self.registers = {name: net for name, net in self.registers.items() if self.patched.cells[name][0].startswith(("DFF", "SDF"))}
        self.layout_registers = {name: net for name, net in self.layout_registers.items() if self.layout.cells[name][0].startswith(("DFF", "SDF"))}
        common = sorted(set(self.registers) & set(self.layout_registers))
        self.changed = [name for name in common if self.values[self.registers[name]] != self.layout_values[self.layout_registers[name]]]
        self.new = sorted(set(self.registers) - set(self.layout_registers))
        self.removed = sorted(set(self.layout_registers) - set(self.registers))
        self.say(f"registers: {len(self.layout_registers)} in the layout, {len(self.registers)} in the patched netlist")
        self.say(f"new registers: {len(self.new)}")
        for name in self.new:
            self.say(f"  {name}")
        self.say(f"changed registers: {len(self.changed)}")
        for name in self.changed:
            self.say(f"  {name}")
        self.say(f"removed registers: {len(self.removed)}")
        for name in self.removed:
            self.say(f"  {name}")

    # nets of the layout that carry a function, preferring the driver's own net over repair buffers

    def layout_net(self, value):
        if not reusable(value):
            return None
        candidates = self.layout_by_value.get(value)
        if not candidates:
            return None

        def rank(net):
            driver = self.layout_drivers.get(net)
            buffered = driver is not None and driver[1].startswith(("BUF", "HB"))
            return (buffered, net.count("/"), len(net), net)

        return sorted(candidates, key=rank)[0]

    # fan-in cone of a net of the patched netlist, built from layout nets where they exist

    def build(self, net):
        if net in self.nets:
            return self.nets[net]
        value = self.values[net]
        reuse = self.layout_net(value)
        if reuse is not None:
            self.nets[net] = reuse
            return reuse
        if net in self.registers_by_output:
            name = self.registers_by_output[net]
            if name not in self.new:
                raise SystemExit(f"{net}: output of {name} has no equal in the layout")
            self.nets[net] = self.new_net(net)
            return self.nets[net]
        if net not in self.drivers:
            raise SystemExit(f"{net}: no driver and no equal in the layout")
        name, kind, pin = self.drivers[net]
        pins = self.patched.cells[name][1]
        inputs = [p for p, (direction, _) in self.library[kind]["pins"].items() if direction == "input" and p in pins]

        # a gate whose output equals one of its inputs (a tied reset, a buffer) is left out
        for input_pin in inputs:
            if self.values[pins[input_pin]] == value and not pins[input_pin].startswith("1'b"):
                self.nets[net] = self.build(pins[input_pin])
                return self.nets[net]
        # a gate with a tied input that only inverts another input becomes an inverter
        def tied(pin):
            return self.values[pins[pin]] in (0, nl.MASK)

        if any(tied(p) for p in inputs):
            for input_pin in inputs:
                if not tied(input_pin) and self.values[pins[input_pin]] == (~value & nl.MASK):
                    output = self.new_net(net)
                    self.nets[net] = output
                    self.cells.append((self.new_name(name), "INVx1_ASAP7_75t_R", {"A": self.build(pins[input_pin]), "Y": output}, "cone"))
                    return output
            raise SystemExit(f"{name}: a tied input that leaves more than an inverter")
        connections = {}
        for input_pin in inputs:
            connections[input_pin] = self.build(pins[input_pin])
        output = self.new_net(net)
        connections[pin] = output
        self.nets[net] = output
        self.cells.append((self.new_name(name), kind, connections, "cone"))
        return output

    def new_net(self, net):
        return "eco1_" + net.replace("/", "_").replace("[", "_").replace("]", "").strip("_")

    def new_name(self, name):
        return "eco1_" + name.replace("/", "_").replace("[", "_").replace("]", "").strip("_")

    # registers that the patch adds, with their cones

    def add_registers(self):
        self.registers_by_output = {}
        for name, (kind, pins) in self.patched.cells.items():
            if name in self.registers:
                for pin, (direction, _) in self.library[kind]["pins"].items():
                    if direction == "output" and pin in pins:
                        self.registers_by_output[pins[pin]] = name
        self.flops = []
        for name in self.new:
            kind, pins = self.patched.cells[name]
            data = self.build(pins["D"])
            output = self.build(pins["QN"])
            clock = self.patched.cells[name][1]["CLK"]
            driver = self.drivers.get(clock, ("",))[0]
            domain = driver.split("/")[0].removeprefix("u_").removesuffix("_clock_mux")
            if not driver.endswith("_clock_mux/" + driver.split("/")[-1]) and domain not in ("core", "ring", "fetch", "lane"):
                raise SystemExit(f"{name}: clock {clock} comes from no clock mux")
            self.flops.append((name, kind, data, output, domain))

    # A changed register keeps its logic, and one AND-OR gate a bit adds the new term, so that its
    # whole cone is not copied. The term is a new register's output under a decode found among the
    # layout's nets.
    def patch_changed(self, decode_terms, held_cases):
        if not self.changed:
            return
        decode = self.decode_net(decode_terms)
        simulations = []
        for label, held in held_cases:
            held_layout, held_layout_registers, _ = nl.simulate(self.layout, self.library, self.inputs, held)
            held_values, held_registers, _ = nl.simulate(self.patched, self.library, self.inputs, held)
            held_decode = nl.MASK
            for net in self.decode_nets:
                held_decode &= held_layout[net]
            self.say(f"decode high in {ones(held_decode)} of {nl.WORDS} values with the ring node held at {label}")
            simulations.append((held_layout, held_layout_registers, held_values, held_registers, held_decode))
        for name in self.changed:
            cases = [(self.layout_values[self.layout_registers[name]], self.values[self.registers[name]], decode[1], self.values)]
            for held_layout, held_layout_registers, held_values, held_registers, held_decode in simulations:
                cases.append((held_layout[held_layout_registers[name]], held_values[held_registers[name]], held_decode, held_values))
            terms = []
            for register in self.new:
                true_net = self.true_output(register)
                if true_net is not None and all((old | (select & values[true_net])) == new for old, new, select, values in cases):
                    terms.append(true_net)
            if len(terms) != 1:
                raise SystemExit(f"{name}: {len(terms)} new register outputs give its next state under the decode")
            changes = ones(cases[1][0] ^ cases[1][1])
            self.say(f"  {name}: the decode and {terms[0]} give its next state, {changes} of {nl.WORDS} values changed at a STATUS read")
            gate = self.new_name(name.split("$")[0].replace("[", "_").replace("]", "") + "_term")
            self.cells.append((gate, "AO21x1_ASAP7_75t_R", {"A1": decode[0], "A2": self.build(terms[0])}, "term"))
            self.terms.append((name, gate, terms[0]))

    def true_output(self, register):
        output = self.patched.cells[register][1]["QN"]
        target = (~self.values[output]) & nl.MASK
        for net, (name, kind, pin) in self.drivers.items():
            if kind.startswith("INV") and self.patched.cells[name][1].get("A") == output:
                return net
        for net, value in self.values.items():
            if value == target and net in self.drivers:
                return net
        return None

    # the decode: an AND of layout nets, each named by the function it must carry
    def decode_net(self, terms):
        nets = []
        value = nl.MASK
        for label, function in terms:
            net = self.layout_net(function)
            if net is None:
                raise SystemExit(f"decode term {label}: no net of the layout carries it")
            self.say(f"decode term {label}: {net}")
            nets.append(net)
            value &= function
        kind = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R", 5: "AND5x1_ASAP7_75t_R"}[len(nets)]
        output = "eco1_status_read"
        self.decode_nets = nets
        self.cells.append(("eco1_status_read_decode", kind, dict(zip("ABCDE", nets)) | {"Y": output}, "decode"))
        return output, value

    # Tcl for the ECO stage

    def write(self, path):
        def db(name):
            return name.replace("[", "\\[").replace("]", "\\]")

        lines = ["# written by eco/plan.py from the layout's and the patched netlist", ""]
        lines.append("set eco_flops {")
        for name, kind, data, output, domain in self.flops:
            lines.append(f"  {{{{{db(name)}}} {kind} {{{db(data)}}} {{{db(output)}}} {domain}}}")
        lines.append("}")
        lines.append("set eco_cells {")
        for name, kind, connections, role in self.cells:
            pins = " ".join(f"{pin} {{{db(net)}}}" for pin, net in connections.items())
            lines.append(f"  {{{{{name}}} {kind} {{{pins}}} {{{role}}}}}")
        lines.append("}")
        lines.append("set eco_terms {")
        for register, gate, term in self.terms:
            lines.append(f"  {{{{{db(register)}}} {{{gate}}}}}")
        lines.append("}")
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    options = arguments()
    planner = Planner(options)
    planner.compare()
    planner.add_registers()
    planner.patch_changed(status_read_terms(planner), held_transactions())
    cells = len(planner.cells) + len(planner.flops)
    planner.say(f"patch: {len(planner.flops)} flops and {len(planner.cells)} gates, {cells} cells")
    for name, kind, connections, role in planner.cells:
        planner.say(f"  {kind:22s} {name} ({role})")
    planner.write(options.tcl)
    Path(options.report).write_text("\n".join(planner.lines) + "\n")


# A STATUS read is rare under random values, so each term is also checked with the registers of
# the ring node's transaction held: a data byte to this node at STATUS, read and written, and a read
# of the next address.
def held_transactions():
    cases = []
    for label, address, write in [("a STATUS read", 0x01, 0), ("a STATUS write", 0x01, 1), ("a read of address 0x03", 0x03, 0)]:
        held = {"u_ring/position[1]$_SDFF_PP0_": nl.MASK, "u_ring/position[0]$_SDFF_PP0_": 0, "u_ring/own$_SDFFE_PP0P_": nl.MASK}
        held["u_ring/write$_DFFE_PP_"] = nl.MASK if write else 0
        for bit in range(7):
            held[f"u_ring/address[{bit}]$_DFFE_PP_"] = nl.MASK if (address >> bit) & 1 else 0
        cases.append((label, held))
    return cases


# STATUS read decode of the ring node, by the registers that hold the transaction
def status_read_terms(planner):
    def state(name):
        return nl.seed_value("register u_ring/" + name)

    mask = nl.MASK
    address = [state(f"address[{bit}]$_DFFE_PP_") for bit in range(7)]
    position = [state(f"position[{bit}]$_SDFF_PP0_") for bit in range(2)]
    data_byte = planner.layout_values[planner.layout.find("ring_in_valid")] & position[1] & ~position[0] & mask
    read = data_byte & state("own$_SDFFE_PP0P_") & ~state("write$_DFFE_PP_") & mask
    not_reset = ~planner.layout_values[planner.layout.find("ring_rst")] & mask
    low = address[0] & ~address[3] & ~address[4] & ~address[5] & ~address[6] & mask
    middle = ~address[1] & ~address[2] & mask
    return [("read", read), ("not reset", not_reset), ("address 0, 3 to 6", low), ("address 1 and 2", middle)]


if __name__ == "__main__":
    sys.exit(main())
