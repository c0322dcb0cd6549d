"""Shared parts of the own netlist checks: the routed netlist's instances, the cell
models and the four-state simulator, whose command line comes from NETSIM."""
import os
import re
import shlex
import subprocess
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
               KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)]
NETLIST = "build/txdfe/6_final.v"

# Output pins of the kit's cells and SRAMs
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
# Cells that pass a signal on unchanged, and those that invert it
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$|sg13g2_dlygate\w+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")


class SimError(Exception):
    """A check that could not be run."""


def simulator():
    command = os.environ.get("NETSIM", "").strip()
    if not command:
        raise SimError("NETSIM is not set: run through 'make own-checks', "
                       "which takes the simulator's command line from tools/tools.mk")
    return shlex.split(command)


def inputs_present(paths):
    for path in paths:
        if not Path(path).is_file():
            raise SimError(f"missing input {path}")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_instances(path):
    """Instances of a flat netlist: {name: (cell, {pin: net})}."""
    text = Path(path).read_text()
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else text
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instances = {}
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        instances[net_name(name)] = (cell, {p: net_name(n) for p, n in pin.findall(pins)})
    if not instances:
        raise SimError(f"no instances read from {path}")
    return instances


def drivers(instances):
    """The instance and pin that drives each net."""
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driven[net] = (name, pin)
    return driven


def test_mode_gate(pins, driven, instances):
    """The other input of an AND gate one of whose inputs is test_mode itself, through buffers
    and pairs of inverters."""
    found = []
    for pin in ("A", "B"):
        net = pins.get(pin)
        inversions = 0
        for _ in range(32):
            if net == "test_mode":
                if inversions % 2 == 0:
                    found.append(pin)
                break
            if net not in driven:
                break
            cell = instances[driven[net][0]][0]
            if INVERTERS.match(cell):
                inversions += 1
            elif not BUFFERS.match(cell):
                break
            net = instances[driven[net][0]][1]["A"]
    if len(found) != 1:
        return None
    return pins["B" if found[0] == "A" else "A"]


def scan_chains(instances, count=8):
    """Each chain from scan_in[k] to scan_out[k]: its flops in shift order and its inversions."""
    driven = drivers(instances)
    chains = []
    for k in range(count):
        flops = []
        inversions = 0
        net = f"scan_out[{k}]"
        seen = set()
        while net != f"scan_in[{k}]":
            if net not in driven:
                raise SimError(f"chain {k}: net {net} has no driver")
            name, pin = driven[net]
            cell, pins = instances[name]
            if name in seen:
                raise SimError(f"chain {k}: {name} reached twice")
            seen.add(name)
            if cell.startswith("sg13g2_sdf") and pin == "Q":
                flops.append(name)
                net = pins["SCD"]
            elif BUFFERS.match(cell):
                net = pins["A"]
            elif cell.startswith("sg13g2_and2_") and (other := test_mode_gate(pins, driven, instances)):
                # the chain ends' gates with test_mode, open in scan; the timing repair may
                # rebuild one under a new name and with its pins swapped
                net = other
            elif INVERTERS.match(cell):
                inversions += 1
                net = pins["A"]
            else:
                raise SimError(f"chain {k}: {net} is driven by {cell} {name}, "
                               "neither a scan flop nor a buffer")
        flops.reverse()
        chains.append({"flops": flops, "inversions": inversions})
    return chains


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimError(f"timed out after {timeout} s: {shlex.join(command)} (see {log})")
        except OSError as error:
            raise SimError(f"{command[0]}: {error}")
    text = Path(log).read_text()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise SimError(f"exit {result.returncode}: {shlex.join(command)} (see {log})\n{tail}")
    return text


def simulate(work, netlist, bench, top, extra=(), timeout=3600):
    """Runs a bench on the netlist with the kit's cell models, from X; returns the log."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    inputs_present([netlist, *CELL_MODELS, *SRAM_MODELS])
    files = work / "files.f"
    files.write_text("\n".join(str(p) for p in [*CELL_MODELS, *SRAM_MODELS, netlist, bench]) + "\n")
    command = simulator() + ["-f", str(files), "--top", top, *extra]
    return run(command, work / "sim.log", timeout)


def escaped(net):
    """A net of the flat netlist as a hierarchical name below dut."""
    return net if re.fullmatch(r"\w+", net) else f"\\{net} "
