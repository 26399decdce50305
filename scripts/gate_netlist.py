import hashlib
import os
import re
import signal
import subprocess
from pathlib import Path

CLOCK_GATE = "tests/scan/clock_gate.v"
MACRO_MODELS = ["models/fakeram_256x64.sv", "models/fakeram7_64x256.sv"]

NETLIST_TCL = """\
read_db {odb}
{fault}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] in {{CORE_WELLTAP CORE_SPACER}}}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


class CheckError(Exception):
    pass


def run(command, log, limit, **options):
    # each command runs in a session of its own, so that a time-out also stops the compilers it started
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, **options)
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise CheckError(f"{Path(command[0]).name} ran past {limit} s")
    Path(log).write_text(output)
    if process.returncode != 0:
        print(output[-3000:])
        raise CheckError(f"{Path(command[0]).name} stopped, see {log}")
    return output


def write_netlist(odb, out, fault=None):
    # fill, decap and taps have no function and no Liberty model, so they are left out
    netlist = out / "netlist.v"
    netlist.unlink(missing_ok=True)
    script = out / "netlist.tcl"
    script.write_text(NETLIST_TCL.format(odb=Path(odb).resolve(), netlist=netlist.resolve(),
                                         fault=f"source {Path(fault).resolve()}" if fault else ""))
    run(["openroad", "-exit", "-no_init", str(script)], out / "netlist.log", 600)
    if not netlist.is_file():
        raise CheckError(f"no netlist was written from {odb}")
    return netlist


def cell_models(out):
    # behavioural models from the Liberty functions, which leave out the clock gates
    models = out / "cells.v"
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    commands = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavour} Liberty in {lib_dir}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    partial = out / "cells.partial.v"
    commands.append(f"write_verilog -noattr {partial}")
    run(["yosys", "-q", "-p", "; ".join(commands)], out / "cells.log", 600, env=dict(os.environ, TMPDIR="/tmp"))
    # only the nets between cells are traced, since power takes each pin's activity from its net
    models.write_text("/* verilator tracing_off */\n" + partial.read_text())
    partial.unlink()
    return models


def clock_gate_models(netlist_text, out):
    template = Path(CLOCK_GATE).read_text()
    names = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_(?:R|L|SL))\s", netlist_text, re.MULTILINE)))
    path = out / "clock_gates.v"
    models = [template.replace("ICGx1_ASAP7_75t_R", name) for name in names]
    path.write_text("/* verilator tracing_off */\n" + "\n".join(models))
    return path


def build_once(command, sources, out, limit):
    # the Verilator build is skipped when the command and every source are as in the last build
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = out / "obj" / "inputs.sha256"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"{Path(out).name}: simulation build is up to date")
        return
    stamp.unlink(missing_ok=True)
    run(command + [str(source) for source in sources], out / "verilator.log", limit)
    stamp.write_text(digest.hexdigest())
