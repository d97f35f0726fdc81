import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402

TOP_CONTROLS = ["tile_tready", "res_tvalid", "res_tlast", "apb_pready", "apb_pslverr", "irq", "fab_out_valid"]
TOP_OPTIONAL = {"res_tlast"}
CLUSTER_CONTROLS = ["tw_credit", "rs_valid", "rs_kind", "rs_last", "sync_full", "sync_req"]

RESET_CYCLES = 32
FABRIC_CYCLE = 10
RUN_CYCLES = 300


def reference(instance, name):
    if instance.startswith("\\"):
        instance += " "
    return "reset_sim_tb.dut.%s.%s" % (instance, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    library = {}
    for path in arguments.netlists:
        library.update(netlist.read(path))
    if "pea_top" not in library:
        print("no module pea_top in %s" % " ".join(arguments.netlists))
        return 1
    top = library["pea_top"]
    inputs = [port for port in top.ports if top.direction.get(port) == "input"]
    outputs = [port for port in top.ports if top.direction.get(port) == "output"]

    # CONTROL OUTPUTS
    controls = []
    for name in TOP_CONTROLS:
        if name in outputs:
            controls.append((name, name))
        elif name not in TOP_OPTIONAL:
            print("pea_top has no output %s" % name)
            return 1
    for name in outputs:
        if re.search(r"_(t?valid|t?ready)$", name) and (name, name) not in controls:
            controls.append((name, name))
    clusters = sorted(name for name, (cell, pins) in top.instances.items() if cell == "pea_cluster")
    if clusters and "pea_cluster" not in library:
        print("pea_top instantiates pea_cluster, but no netlist defines it")
        return 1
    for instance in clusters:
        cluster = library["pea_cluster"]
        for name in cluster.ports:
            if cluster.direction.get(name) != "output":
                continue
            if name in CLUSTER_CONTROLS or name.startswith("sts_"):
                label = "%s.%s" % (instance.lstrip("\\"), name)
                controls.append((label, reference(instance, name)))
    print("%d control outputs checked, %d clusters" % (len(controls), len(clusters)))

    # TESTBENCH
    lines = ["`timescale 1ns/1ps", "module reset_sim_tb;", ""]
    for port in inputs + outputs:
        msb, lsb = top.ranges.get(port, (0, 0))
        lines.append("  %s [%d:%d] %s;" % ("reg" if port in inputs else "wire", msb, lsb, port))
    lines += ["", "  pea_top dut ("]
    lines.append(",\n".join("    .%s(%s)" % (port, port) for port in inputs + outputs))
    lines += ["  );", ""]

    lines.append("  // FUNCTIONAL MODE, BOTH RESETS ASSERTED")
    lines.append("  initial begin")
    for port in inputs:
        if port.startswith("fab_in_"):
            continue
        lines.append("    %s = '0;" % port)
    lines.append("  end")
    lines.append("")
    lines.append("  always #0.625 clk = ~clk;")
    if "pclk" in inputs:
        lines.append("  always #2.5 pclk = ~pclk;")
    lines.append("")

    lines.append("  integer cycle;")
    lines.append("  integer errors;")
    lines.append("  integer log;")
    lines.append("  reg known;")
    lines.append("  reg fabric_reported = 1'b0;")
    for index in range(len(controls)):
        lines.append("  integer first_known_%d;" % index)
        lines.append("  integer unknown_%d;" % index)
    lines.append("")
    lines.append("""  task check_signal(input [1023:0] name, input value, input checked, inout integer first, inout integer unknown);
    begin
      known = (value === 1'b0) || (value === 1'b1);
      if (known && first < 0)
        first = cycle;
      if (checked && !known) begin
        errors = errors + 1;
        unknown = unknown + 1;
        if (unknown == 1)
          $fdisplay(log, "UNKNOWN %0s = %b first at clk cycle %0d", name, value, cycle);
      end
    end
  endtask""")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    lines.append('    log = $fopen("%s", "w");' % os.path.join(os.path.dirname(arguments.out), "checks.log"))
    for index in range(len(controls)):
        lines.append("    first_known_%d = -1;" % index)
        lines.append("    unknown_%d = 0;" % index)
    lines.append("    for (cycle = 1; cycle <= %d; cycle = cycle + 1) begin" % RUN_CYCLES)
    lines.append("      @(negedge clk);")
    lines.append("      if (cycle == %d) begin" % FABRIC_CYCLE)
    for port in inputs:
        if port.startswith("fab_in_"):
            lines.append("        %s = '0;" % port)
    lines.append("      end")
    if "fab_out_valid" in outputs:
        lines.append("      if (cycle >= %d && !(fab_out_valid === 1'b0 || fab_out_valid === 1'b1)) begin" % (FABRIC_CYCLE + 2))
        lines.append("        errors = errors + 1;")
        lines.append("        if (!fabric_reported)")
        lines.append('          $fdisplay(log, "UNKNOWN fab_out_valid = %%b at clk cycle %%0d, with fab_in_valid known since cycle %d", fab_out_valid, cycle);'
                     % FABRIC_CYCLE)
        lines.append("        fabric_reported = 1'b1;")
        lines.append("      end")
    lines.append("      if (cycle == %d) begin" % RESET_CYCLES)
    lines.append("        rst_n = 1'b1;")
    if "presetn" in inputs:
        lines.append("        presetn = 1'b1;")
    lines.append("      end")
    for index, (label, path) in enumerate(controls):
        lines.append('      check_signal("%s", %s, cycle > %d, first_known_%d, unknown_%d);' % (label, path, RESET_CYCLES, index, index))
    lines.append("    end")
    for index, (label, path) in enumerate(controls):
        lines.append('    $fdisplay(log, "FIRST_KNOWN %s %%0d unknown_samples %%0d", first_known_%d, unknown_%d);' % (label, index, index))
    lines.append('    $fdisplay(log, "CHECKED %d signals, clk cycles %d to %d, %%0d unknown samples", errors);'
                 % (len(controls), RESET_CYCLES + 1, RUN_CYCLES))
    lines.append('    $fdisplay(log, "END");')
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
