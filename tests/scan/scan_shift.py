#!/usr/bin/env python3
# Scan shift simulation of a gate netlist through every chain

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
CLOCKS = {"clk_core": 0, "clk_lane": 1}
SRAMS = {
    "lane": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
    "top": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
            "RM_IHPSG13_1P_256x32_c2_bm_bist"],
}
THREADS = "4"


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as output:
            print("".join(output.readlines()[-30:]), end="")
        return f"{os.path.basename(command[0])} stopped with status {status}, see {log}"
    return ""


def run_steps(steps):
    for command, log in steps:
        message = run(command, log)
        if message:
            return message
    return ""


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain list {path} not found")
    chains = {}
    with open(path) as listing:
        for line in listing:
            match = re.match(r"\s*chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", line)
            if not match:
                continue
            if match[2] not in CLOCKS:
                fail(f"{path}: chain {match[1]} has unknown clock {match[2]}")
            chains[int(match[1])] = (match[2], int(match[3]))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def scan_width(netlist, module):
    with open(netlist) as text:
        source = text.read()
    header = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule\b", source, re.S)
    if not header:
        fail(f"{netlist} holds no module {module}")
    width = re.search(r"\binput\s*\[(\d+):0\]\s*scan_in\s*;", header[1])
    if not width:
        fail(f"{module} in {netlist} has no scan_in bus")
    return int(width[1]) + 1, header[1]


# Routed database to netlist
def netlist_of(path, out, name):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    if not path.endswith(".odb"):
        return path
    verilog = os.path.join(out, name + ".v")
    script = os.path.join(out, name + ".tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {path}\nwrite_verilog {verilog}\n")
    message = run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", script],
                  os.path.join(out, name + ".log"))
    if message:
        fail(message)
    return verilog


# Netlist instances and chain order
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")


def trace_chains(source):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(source):
        cell, name, body = match.groups()
        if not cell.startswith("sg13g2_"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins)
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name

    # Back from each scan data input through buffers to the flop or port before it
    successor = {}
    heads = {}
    for name, (cell, pins) in instances.items():
        if not cell.startswith("sg13g2_sdf"):
            continue
        net = pins["SCD"]
        while net in drivers and not instances[drivers[net]][0].startswith("sg13g2_sdf"):
            buffer_cell, buffer_pins = instances[drivers[net]]
            if not re.match(r"sg13g2_(buf|dlygate)", buffer_cell):
                break
            net = buffer_pins["A"]
        if net in drivers and instances[drivers[net]][0].startswith("sg13g2_sdf"):
            successor[drivers[net]] = name
        else:
            heads[net] = name

    order = {}
    for net, name in heads.items():
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if not port:
            continue
        flops = []
        while name and name not in flops:
            flops.append(name)
            name = successor.get(name)
        order[int(port[1])] = flops
    return instances, order


# Instances named like a net
# Verilog keeps instances and nets in one name space, so Verilator and Icarus reject a netlist in which an instance
# and a net share a name. Such a netlist is not legal, and the check stops on it.
def check_instance_names(netlist):
    with open(netlist) as text:
        source = text.read()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", source, re.M))
    clashes = {match[2] for match in INSTANCE.finditer(source) if match[1] != "module"} & nets
    if clashes:
        fail(f"{len(clashes)} instances of {netlist} have the name of a net, such as {min(clashes)}")
    return netlist


# Planted fault: the scan data inputs of two flops of one chain are swapped
def swap_scan_inputs(netlist, copy, chain):
    with open(netlist) as text:
        source = text.read()
    instances, order = trace_chains(source)
    flops = order.get(chain, [])
    if len(flops) < 120:
        fail(f"chain {chain} has {len(flops)} flops in the netlist, too few to plant the fault")
    first, second = flops[100], flops[110]
    nets = {first: instances[second][1]["SCD"], second: instances[first][1]["SCD"]}

    def rewrite(match):
        name = match[2]
        if name not in nets:
            return match[0]
        body = re.sub(r"\.SCD\(\s*(\\\S+|[^\s()]*)\s*\)", lambda pin: f".SCD({nets[name]} )", match[3])
        return source[match.start(0):match.start(3)] + body + source[match.end(3):match.end(0)]

    with open(copy, "w") as text:
        text.write(INSTANCE.sub(rewrite, source))
    print(f"Planted fault: SCD of {first} and {second} swapped, chain {chain} is now {len(flops) - 10} long")
    return len(flops) - 10


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist through every chain")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--chains", help="chain list written by scan stitching")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--lane-chains", default="build/lane/scan_chains.txt")
    parser.add_argument("--out", help="run folder")
    parser.add_argument("--fault", choices=["swap", "length"],
                        help="break one lane chain and pass only if the check catches it")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial state")
    options = parser.parse_args()

    level = options.level
    if options.fault and level != "lane":
        fail("faults are planted in the lane netlist only")
    netlist = options.netlist or f"build/{level}/final.v"
    chain_list = options.chains or f"build/{level}/scan_chains.txt"
    out = options.out or (f"build/scan/fault_{options.fault}" if options.fault else f"build/scan/{level}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Netlists and port counts
    design = "dptrg_lane" if level == "lane" else "dptrg_top"
    netlist = check_instance_names(netlist_of(netlist, out, design))
    ports, header = scan_width(netlist, design)
    sources = [netlist]
    if level == "top":
        lane_netlist = check_instance_names(netlist_of(options.lane_netlist, out, "dptrg_lane"))
        lane_ports, _ = scan_width(lane_netlist, "dptrg_lane")
        partitions = len(re.findall(r"^\s*dptrg_lane\s", header, re.M))
        sources.append(lane_netlist)

    # Expected chains by port
    expected = {}
    if level == "lane":
        expected.update(read_chains(chain_list))
    else:
        lane_chains = read_chains(options.lane_chains)
        for partition in range(partitions):
            for chain, entry in lane_chains.items():
                expected[partition * lane_ports + chain] = entry
        for chain, entry in read_chains(chain_list).items():
            if chain < partitions * lane_ports:
                fail(f"{chain_list}: chain {chain} is on a partition's port")
            expected[chain] = entry
    extra = sorted(chain for chain in expected if chain >= ports)
    if extra:
        fail(f"chains {extra} are listed but {design} has only {ports} scan ports")

    # Planted faults
    fault_chain = None
    if options.fault == "swap":
        fault_chain = 2
        copy = os.path.join(out, "dptrg_lane_fault.v")
        fault_expect = f"pattern comes back after {swap_scan_inputs(netlist, copy, fault_chain)} shifts"
        sources = [copy]
    elif options.fault == "length":
        fault_chain = 3
        clock, length = expected[fault_chain]
        expected[fault_chain] = (clock, length + 1)
        fault_expect = f"pattern comes back after {length} shifts, expected {length + 1}"
        print(f"Planted fault: chain {fault_chain} listed with {length + 1} flops")

    table = os.path.join(out, "chains.mem")
    with open(table, "w") as memory:
        for port in range(ports):
            clock, length = expected.get(port, ("clk_core", 0))
            memory.write(f"{CLOCKS[clock] << 16 | length:05x}\n")

    # Cell models
    # read_liberty leaves out the clock gates, which have no output function in the Liberty file.
    models = os.path.join(out, "sg13g2_stdcell.v")
    message = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {models}"],
                  os.path.join(out, "models.log"))
    if message:
        fail(message)
    hand_written = [os.path.join(HERE, "sg13g2_slgcp_1.v")]
    hand_written += [os.path.join(HERE, f"{sram}.v") for sram in SRAMS[level]]

    # Build and run
    # Verilator has two states, so its flops start from random values and a bit that the chain does not carry shows
    # up as a mismatch. Icarus starts them unknown and sees any unknown value that reaches an output. The read_liberty
    # models update flops by nonblocking assignment, so neither simulator races behind the clock tree.
    bench = f"dptrg_scan_{level}_tb"
    files = [os.path.join(HERE, "dptrg_scan_shift.sv"), os.path.join(HERE, f"{bench}.sv"), models, *hand_written,
             *sources]
    verilator = os.path.join(out, "verilator")
    icarus = os.path.join(out, "icarus")
    steps = {
        "verilator": [
            (["verilator", "--binary", "--timing", "-j", THREADS, "--timescale", "1ns/1ps",
              "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
              "--top-module", bench, "-Mdir", verilator, "-o", "scan_tb", *files],
             os.path.join(out, "verilator_build.log")),
            ([os.path.join(verilator, "scan_tb"), f"+chains={table}", "+verilator+rand+reset+2",
              f"+verilator+seed+{options.seed}"],
             os.path.join(out, "verilator_run.log")),
        ],
        "icarus": [
            (["iverilog", "-g2012", "-s", bench, "-o", icarus + ".vvp", *files],
             os.path.join(out, "icarus_build.log")),
            (["vvp", "-n", icarus + ".vvp", f"+chains={table}"],
             os.path.join(out, "icarus_run.log")),
        ],
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(steps)) as pool:
        stopped = [message for message in pool.map(run_steps, steps.values()) if message]
    if stopped:
        fail("; ".join(stopped))

    # Result per chain
    verdicts = {}
    for simulator in steps:
        with open(os.path.join(out, f"{simulator}_run.log")) as output:
            for line in output:
                match = re.match(r"CHAIN (\d+) (PASS|FAIL)\s*(.*)", line)
                if match:
                    verdicts.setdefault(int(match[1]), {})[simulator] = (match[2], match[3].strip())
                elif line.startswith("SCAN ERROR"):
                    print(f"{simulator}: {line}", end="")
    lines = []
    failures = 0
    for port in range(ports):
        clock, length = expected.get(port, ("-", 0))
        reasons = []
        for simulator in steps:
            verdict, reason = verdicts.get(port, {}).get(simulator, ("FAIL", "no result"))
            if verdict != "PASS":
                reasons.append(f"{simulator}: {reason}")
        failures += bool(reasons)
        lines.append(f"chain {port:2d}  {clock:9s} {length:4d}  " + ("  ".join(["FAIL"] + reasons) if reasons else "PASS"))
    with open(os.path.join(out, "result.txt"), "w") as result:
        result.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if fault_chain is not None:
        caught = [simulator for simulator in steps
                  if verdicts.get(fault_chain, {}).get(simulator, ("", ""))[1].startswith(fault_expect)]
        if len(caught) == len(steps):
            print(f"FAULT CAUGHT chain {fault_chain}: {fault_expect}")
            return 0
        print(f"FAULT MISSED chain {fault_chain}: expected '{fault_expect}' from every simulator")
        return 1

    print(f"SCAN {'PASS' if failures == 0 else 'FAIL'} {design}: {ports} chains, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
