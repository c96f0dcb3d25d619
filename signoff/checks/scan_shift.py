#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

from common import PLATFORM, ROOT, need, results, verdict, work
from netlist import Netlist

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SCAN_FLOPS = ("SDFH", "SDFL")
MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
          "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PATTERN_BITS = 96


def next_link(netlist, loads, net):
    """the scan inputs and scan_out ports that a net reaches through buffers and inverters"""
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            found.append(("port", net, inversions))
        for instance, pin in loads.get(net, []):
            if instance is None:
                waiting.append((pin, inversions))
                continue
            cell = netlist.cells[instance]
            outputs = netlist.pins[instance]
            if cell.startswith(SCAN_FLOPS) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell == "gbx_port" and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inversions))
            elif cell.startswith(BUFFERS) and pin == "A" and "Y" in outputs:
                waiting.append((outputs["Y"], inversions))
            elif cell.startswith(INVERTERS) and pin == "A" and "Y" in outputs:
                waiting.append((outputs["Y"], inversions + 1))
    return found


def trace_chains(netlist, blocks=None):
    loads = netlist.loads()
    chains = []
    inputs = sorted((port for port in netlist.ports if port.startswith("scan_in[")),
                    key=lambda port: int(re.search(r"\[(\d+)\]", port).group(1)))
    for scan_in in inputs:
        length, inversions, net = 0, 0, scan_in
        while True:
            links = next_link(netlist, loads, net)
            if len(links) != 1:
                return chains, "%s: %d links after %d flops" % (scan_in, len(links), length)
            kind, name, count = links[0]
            inversions += count
            if kind == "port":
                chains.append((scan_in, name, length, inversions % 2))
                break
            if kind == "block":
                # a partition's chain counts with the length and inversion of its own trace
                instance, pin = name
                inner = (blocks or {}).get(pin)
                if inner is None:
                    return chains, "%s: no chain of the partition at %s/%s" % (scan_in, instance, pin)
                length += inner[0]
                inversions += inner[1]
                net = netlist.pins[instance].get(pin.replace("scan_in", "scan_out"))
                continue
            # the kit's scan flip-flops have QN only, so each inverts its scan input
            length += 1
            inversions += 1
            net = netlist.pins[name].get("QN")
            if net is None or length > 100000:
                return chains, "%s: flop %s has no QN" % (scan_in, name)
    return chains, None


def bench(netlist, chains, path):
    connections = []
    for port, kind in sorted(netlist.ports.items()):
        if kind != "input" or "[" in port:
            continue
        if port in ("core_clk", "scan_clk"):
            value = "scan_clk"
        elif port in ("test_mode", "scan_en") or port.endswith("_rst_n") or "_rst_n_" in port:
            value = "1'b1"
        else:
            value = "1'b0"
        connections.append("    .%s(%s)" % (port, value))
    buses = sorted({port.split("[")[0] for port, kind in netlist.ports.items() if kind == "input" and "[" in port})
    for bus in buses:
        connections.append("    .%s(%s)" % (bus, "scan_in" if bus == "scan_in" else "'0"))
    connections.append("    .scan_out(scan_out)")
    width = len([port for port in netlist.ports if port.startswith("scan_in[")])
    random.seed(1)
    lines = ["`timescale 1ns/1ps", "module scan_bench;", "  reg scan_clk = 1'b0;",
             "  reg [%d:0] scan_in = '0;" % (width - 1), "  wire [%d:0] scan_out;" % (width - 1),
             "  integer cycle, errors, chain_errors;", "  reg [%d:0] pattern [0:%d];" % (PATTERN_BITS - 1, width - 1), "",
             "  %s dut (" % netlist.name, ",\n".join(connections), "  );", "",
             "  always #5 scan_clk = ~scan_clk;", "", "  initial begin"]
    for index, _ in enumerate(chains):
        lines.append("    pattern[%d] = %d'h%x;" % (index, PATTERN_BITS, random.getrandbits(PATTERN_BITS)))
    longest = max(chain[2] for chain in chains)
    lines += ["    errors = 0;", "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % (longest + PATTERN_BITS)]
    for index, (scan_in, _, _, _) in enumerate(chains):
        lines.append("      %s = cycle < %d ? pattern[%d][cycle] : 1'b0;" % (scan_in, PATTERN_BITS, index))
    lines += ["      @(posedge scan_clk);", "      @(negedge scan_clk);"]
    for index, (scan_in, scan_out, length, parity) in enumerate(chains):
        lines += ["      if (cycle + 1 >= %d && cycle + 1 < %d && %s !== (pattern[%d][cycle + 1 - %d] ^ 1'b%d)) begin"
                  % (length, length + PATTERN_BITS, scan_out, index, length, parity),
                  "        errors = errors + 1;",
                  "        if (errors <= 20) $display(\"mismatch %s cycle %%0d got %%b\", cycle, %s);" % (scan_in, scan_out),
                  "      end"]
    lines += ["    end", "    $display(\"scan_shift chains %d errors %%0d\", errors);" % len(chains),
              "    if (errors != 0) $error(\"scan shift mismatches\");", "    $finish;", "  end", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="gbx_port")
    parser.add_argument("--netlist")
    parser.add_argument("--name")
    args = parser.parse_args()
    netlist_path = args.netlist or os.path.join(results(args.level), "6_final.v")
    name = args.name or "scan_shift_%s" % args.level
    need(name, netlist_path, *[os.path.join(PLATFORM, "verilog", "stdcell", model) for model in MODELS])
    folder = work(name)

    # the top's chains pass through the partitions, which are traced and simulated with it
    sources = [netlist_path]
    blocks = None
    models = []
    if args.level == "klaipeda_gbx":
        port_path = os.path.join(results("gbx_port"), "6_final.v")
        need(name, port_path)
        port_chains, problem = trace_chains(Netlist(port_path, "gbx_port"))
        if problem:
            return verdict(name, False, "partition chains broken", problem)
        blocks = {chain[0]: (chain[2], chain[3]) for chain in port_chains}
        sources.append(port_path)
        models = [os.path.join(ROOT, "rtl", "macros", "fakeregfile_128x64.sv")]
        need(name, *models)
    netlist = Netlist(netlist_path, args.level)
    chains, problem = trace_chains(netlist, blocks)
    if problem or not chains:
        return verdict(name, False, "%d chains traced" % len(chains), problem or "no scan_in ports")
    with open(os.path.join(folder, "chains.txt"), "w") as listing:
        for chain in chains:
            listing.write("%s %s %d flops, inverting %d\n" % chain)

    # The kit's models are RVT only. The threshold flavour does not change a cell's function, so the
    # other flavours are renamed to RVT in the simulated copy.
    copy = os.path.join(folder, "netlist.v")
    with open(copy, "w") as output:
        for source in sources:
            output.write(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", open(source).read()))
    bench(netlist, chains, os.path.join(folder, "scan_bench.sv"))

    log = os.path.join(folder, "sim.log")
    libraries = ["lib=%s" % os.path.join(PLATFORM, "verilog", "stdcell", model) for model in MODELS]
    status = subprocess.call([os.path.join(ROOT, "tools", "four_state_sim.sh"), "scan_bench", log] + libraries +
                             [copy] + models + [os.path.join(folder, "scan_bench.sv")])
    summary = None
    if os.path.isfile(log):
        for line in open(log):
            match = re.search(r"scan_shift chains (\d+) errors (\d+)", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    if summary is None:
        return verdict(name, False, "no result", "simulation exit %d, see %s" % (status, os.path.relpath(log, ROOT)))
    flops = sum(chain[2] for chain in chains)
    figure = "%d chains %d flops %d mismatches" % (summary[0], flops, summary[1])
    return verdict(name, status == 0 and summary[1] == 0, figure, "0 mismatches")


if __name__ == "__main__":
    sys.exit(main())
