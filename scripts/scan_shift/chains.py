import argparse
import json
import os
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


class Design:
    def __init__(self, library):
        self.library = library
        self.connectivity = {}
        self.output_bits = {}
        self.traced = {}

    def scan_outputs(self, name):
        if name not in self.output_bits:
            self.output_bits[name] = set(self.library[name].bits("scan_out"))
        return self.output_bits[name]

    def view(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = netlist.Connectivity(self.library[name], self.library)
        return self.connectivity[name]

    # SCAN ELEMENTS REACHED FROM A NET
    def next_elements(self, module, net, parity, seen=None):
        view = self.view(module)
        found = []
        if seen is None:
            seen = set()
        if net in seen:
            return found
        seen.add(net)
        drivers = view.drivers.get(net, [])
        if len(drivers) > 1:
            raise ChainError("%s: net %s on a chain has %d drivers (%s)" % (module, net, len(drivers), ", ".join(drivers)))
        if net in self.scan_outputs(module):
            found.append(("port", net, parity))
        for instance, pin in view.loads.get(net, []):
            if instance == "assign":
                found.extend(self.next_elements(module, pin, parity, seen))
                continue
            cell = self.library[module].instances[instance][0]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, parity))
            elif cell.startswith("AO22") and pin == "B2":
                flop = self.muxed_flop(module, instance)
                if flop:
                    found.append(("flop", flop, parity))
            elif cell in self.library and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), parity))
            elif BUFFER.match(cell) and pin == "A":
                found.extend(self.next_elements(module, view.pin_net(instance, "Y"), parity, seen))
            elif INVERTER.match(cell) and pin == "A":
                found.extend(self.next_elements(module, view.pin_net(instance, "Y"), parity ^ 1, seen))
        return found

    def muxed_flop(self, module, mux):
        view = self.view(module)
        for instance, pin in view.loads.get(view.pin_net(mux, "Y"), []):
            if instance != "assign" and pin == "D" and self.library[module].instances[instance][0].startswith("DFFASRHQN"):
                return instance
        return None

    # CLOCK SOURCE OF A FLOP
    def clock_root(self, module, net, depth=0):
        view = self.view(module)
        driver = view.driver.get(net)
        if driver is None or depth > 200:
            return "undriven:" + net
        instance, pin = driver
        if instance == "port":
            return pin
        if instance == "assign":
            return self.clock_root(module, pin, depth + 1)
        cell = self.library[module].instances[instance][0]
        if BUFFER.match(cell) or INVERTER.match(cell):
            return self.clock_root(module, view.pin_net(instance, "A"), depth + 1)
        if CLOCK_GATE.match(cell):
            return self.clock_root(module, view.pin_net(instance, "CLK"), depth + 1)
        return "logic:" + instance

    # CHAIN TRACE
    def trace(self, module, start):
        view = self.view(module)
        net = start
        parity = 0
        chain = {"flops": 0, "inverters": 0, "parity": 0, "blocks": [], "clocks": {}, "last": None, "members": []}
        visited = set()
        while True:
            found = self.next_elements(module, net, 0)
            if not found:
                raise ChainError("%s: chain from %s is broken at net %s after %d flops" % (module, start, net, chain["flops"]))
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found)
                raise ChainError("%s: chain from %s forks at net %s into %s" % (module, start, net, names))
            kind, element, inverted = found[0]
            chain["inverters"] += inverted
            parity ^= inverted
            if kind == "port":
                chain["end"] = element
                chain["parity"] = parity
                return chain
            if kind == "flop":
                if element in visited:
                    raise ChainError("%s: chain from %s loops at %s" % (module, start, element))
                visited.add(element)
                chain["flops"] += 1
                chain["inverters"] += 1
                parity ^= 1
                chain["last"] = element
                chain["members"].append(element)
                root = self.clock_root(module, view.pin_net(element, "CLK"))
                chain["clocks"][root] = chain["clocks"].get(root, 0) + 1
                net = view.pin_net(element, "QN")
                if net is None:
                    raise ChainError("%s: flop %s on the chain from %s has no QN net" % (module, element, start))
                continue
            instance, pin = element
            if instance in visited:
                raise ChainError("%s: chain from %s enters %s twice" % (module, start, instance))
            visited.add(instance)
            cell = self.library[module].instances[instance][0]
            if (cell, pin) not in self.traced:
                self.traced[(cell, pin)] = self.trace(cell, pin)
            inner = self.traced[(cell, pin)]
            chain["flops"] += inner["flops"]
            chain["inverters"] += inner["inverters"]
            parity ^= inner["parity"]
            chain["last"] = "%s/%s" % (instance, inner["last"])
            root = self.clock_root(module, view.pin_net(instance, "clk"))
            chain["clocks"][root] = chain["clocks"].get(root, 0) + inner["flops"]
            chain["blocks"].append({"instance": instance, "in": pin, "out": inner["end"], "flops": inner["flops"]})
            net = view.pin_net(instance, inner["end"])
            if net is None:
                raise ChainError("%s: %s output %s is not connected" % (module, instance, inner["end"]))

    def scan_flops(self, module):
        count = 0
        for instance, (cell, pins) in self.library[module].instances.items():
            if cell.startswith("SDFH") or cell.startswith("DFFASRHQN"):
                count += 1
            elif cell in self.library:
                count += self.scan_flops(cell)
        return count


# LEVEL RULES
def check_rules(level, chains):
    problems = []
    if level == "cluster":
        for index, chain in enumerate(chains):
            if chain.get("end") != "scan_out[%d]" % index:
                problems.append("chain %d ends at %s" % (index, chain.get("end")))
            if set(chain["clocks"]) != {"clk"}:
                problems.append("chain %d clocked by %s" % (index, sorted(chain["clocks"])))
    else:
        for index, chain in enumerate(chains):
            if chain.get("end") != "scan_out[%d]" % index:
                problems.append("chain %d ends at %s" % (index, chain.get("end")))
            expected_clock = "pclk" if index == 5 else "clk"
            if set(chain["clocks"]) != {expected_clock}:
                problems.append("chain %d clocked by %s, expected %s" % (index, sorted(chain["clocks"]), expected_clock))
            if index < 4:
                order = []
                for block in chain["blocks"]:
                    match = re.search(r"g_cluster\[(\d+)\]", block["instance"])
                    order.append(int(match.group(1)) if match else -1)
                    if block["in"] != "scan_in[%d]" % index or block["out"] != "scan_out[%d]" % index:
                        problems.append("chain %d uses %s %s to %s" % (index, block["instance"], block["in"], block["out"]))
                if order != list(range(8)):
                    problems.append("chain %d passes the clusters in order %s" % (index, order))
            elif chain["blocks"]:
                problems.append("chain %d passes through %s" % (index, [block["instance"] for block in chain["blocks"]]))
    return problems


# TESTBENCH
def write_bench(path, module, chains, cycles, seed, log):
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    outputs = [port for port in module.ports if module.direction.get(port) == "output"]
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in inputs + outputs:
        msb, lsb = module.ranges.get(port, (0, 0))
        kind = "reg" if port in inputs else "wire"
        lines.append("  %s [%d:%d] %s;" % (kind, msb, lsb, port))
    lines.append("")
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join("    .%s(%s)" % (port, port) for port in inputs + outputs))
    lines.append("  );")
    lines.append("")
    lines.append("  // SHIFT MODE")
    lines.append("  initial begin")
    for port in inputs:
        value = {"scan_mode": "'1", "scan_en": "'1", "rst_n": "'1", "presetn": "'1"}.get(port, "'0")
        lines.append("    %s = %s;" % (port, value))
    lines.append("  end")
    lines.append("")
    lines.append("  always #5 clk = ~clk;")
    if "pclk" in inputs:
        lines.append("  always #5 pclk = ~pclk;")
    lines.append("")
    lines.append("  integer edge_count;")
    lines.append("  integer log;")
    lines.append("  integer seed;")
    lines.append("  initial begin")
    lines.append("    seed = %d;" % seed)
    lines.append('    log = $fopen("%s", "w");' % log)
    lines.append("    #1;")
    lines.append("    scan_in = $random(seed);")
    lines.append('    $fdisplay(log, "I 1 %b", scan_in);')
    lines.append("    for (edge_count = 1; edge_count <= %d; edge_count = edge_count + 1) begin" % cycles)
    lines.append("      @(negedge clk);")
    lines.append('      $fdisplay(log, "O %0d %b", edge_count, scan_out);')
    lines.append("      scan_in = $random(seed);")
    lines.append('      $fdisplay(log, "I %0d %b", edge_count + 1, scan_in);')
    lines.append("    end")
    lines.append('    $fdisplay(log, "END");')
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CLUSTER STAND-IN
def write_cluster_model(path, module, chains):
    lines = ["// generated by scripts/scan_shift/chains.py from the traced cluster chains",
             "module %s (" % module.name]
    lines.append(",\n".join("  %s %s%s" % (module.direction[port],
                                           "[%d:%d] " % module.ranges[port] if port in module.ranges else "", port)
                            for port in module.ports))
    lines += [");", ""]
    for index, chain in enumerate(chains):
        lines.append("  reg [%d:0] chain_%d;" % (chain["flops"] - 1, index))
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    if (scan_en === 1'b1) begin")
    for index, chain in enumerate(chains):
        shifted = "scan_in[%d]" % index if chain["flops"] == 1 else "{chain_%d[%d:0], scan_in[%d]}" % (index, chain["flops"] - 2, index)
        lines.append("      chain_%d <= %s;" % (index, shifted))
    lines.append("    end else begin")
    for index in range(len(chains)):
        lines.append("      chain_%d <= 'x;" % index)
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    for index, chain in enumerate(chains):
        lines.append("  assign scan_out[%d] = chain_%d[%d] ^ 1'b%d;" % (index, index, chain["flops"] - 1, chain["parity"]))
    for port in module.ports:
        if module.direction[port] == "output" and port != "scan_out":
            lines.append("  assign %s = '0;" % port)
    lines += ["", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# RESULT CHECK
def check_log(chains, cycles, log, four_state):
    inputs = {}
    outputs = {}
    complete = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["END"]:
                complete = True
            elif len(fields) == 3:
                bits = fields[2][::-1]
                (inputs if fields[0] == "I" else outputs)[int(fields[1])] = bits
    if not complete:
        return ["simulation log ends early at edge %d" % max(outputs or {0: ""})]
    problems = []
    for index, chain in enumerate(chains):
        length = chain["flops"]
        first_known = None
        for edge in range(1, cycles + 1):
            if outputs[edge][index] in "01":
                first_known = edge
                break
        if four_state and first_known is not None and first_known < length:
            problems.append("chain %d: scan_out known after %d edges, traced length %d" % (index, first_known, length))
        wrong = []
        for edge in range(length, cycles + 1):
            sent = inputs[edge - length + 1][index]
            expected = str(int(sent) ^ chain["parity"])
            if outputs[edge][index] != expected:
                wrong.append(edge)
        checked = cycles - length + 1
        chain["checked"] = checked
        if wrong:
            problems.append("chain %d: %d of %d bits wrong, first after %d edges%s"
                            % (index, len(wrong), checked, wrong[0], measured_length(inputs, outputs, index, cycles)))
    return problems


def measured_length(inputs, outputs, index, cycles):
    for length in range(1, cycles - 15):
        for parity in (0, 1):
            if all(outputs[edge][index] == str(int(inputs[edge - length + 1][index]) ^ parity)
                   for edge in range(length, cycles + 1)):
                return " (simulated chain matches length %d, parity %d)" % (length, parity)
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["trace", "check"])
    parser.add_argument("--level", choices=["cluster", "top"], required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra", type=int, default=256)
    parser.add_argument("--seed", type=int, default=20261)
    parser.add_argument("--four-state", action="store_true")
    parser.add_argument("netlists", nargs="*")
    arguments = parser.parse_intermixed_args()
    record = os.path.join(arguments.work, "chains.json")

    if arguments.step == "trace":
        library = {}
        for path in arguments.netlists:
            library.update(netlist.read(path))
        top = "pea_cluster" if arguments.level == "cluster" else "pea_top"
        if top not in library:
            print("no module %s in %s" % (top, " ".join(arguments.netlists)))
            return 1
        if arguments.level == "top" and "pea_cluster" not in library:
            print("the top level needs the pea_cluster netlist too")
            return 1
        design = Design(library)
        count = 6 if arguments.level == "top" else 4
        chains = []
        broken = 0
        for index in range(count):
            try:
                chains.append(design.trace(top, "scan_in[%d]" % index))
            except ChainError as error:
                print("trace: chain %d: %s" % (index, error))
                broken += 1
        if broken:
            return 1
        problems = check_rules(arguments.level, chains)
        total = design.scan_flops(top)
        chained = sum(chain["flops"] for chain in chains)
        if chained != total:
            problems.append("%d scan flops, %d on the chains" % (total, chained))
        for index, chain in enumerate(chains):
            print("chain %d: %d flops, %d inversions, parity %d, last %s"
                  % (index, chain["flops"], chain["inverters"], chain["parity"], chain["last"]))
        for problem in problems:
            print("trace: " + problem)
        cycles = max(chain["flops"] for chain in chains) + arguments.extra
        for chain in chains:
            del chain["members"]
        with open(record, "w") as handle:
            json.dump({"chains": chains, "cycles": cycles, "problems": problems}, handle, indent=1)
        if arguments.level == "top":
            cluster_chains = [design.traced[("pea_cluster", "scan_in[%d]" % index)] for index in range(4)]
            write_cluster_model(os.path.join(arguments.work, "cluster_model.v"), library["pea_cluster"], cluster_chains)
        write_bench(os.path.join(arguments.work, "scan_shift_tb.v"), library[top], chains, cycles,
                    arguments.seed, os.path.join(arguments.work, "shift.log"))
        return 1 if problems else 0

    with open(record) as handle:
        data = json.load(handle)
    problems = check_log(data["chains"], data["cycles"], os.path.join(arguments.work, "shift.log"), arguments.four_state)
    for problem in problems:
        print("check: " + problem)
    summary = " ".join("%d:%d/%d" % (index, chain["flops"], chain["parity"]) for index, chain in enumerate(data["chains"]))
    print("chains (length/parity) %s, %d edges" % (summary, data["cycles"]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
