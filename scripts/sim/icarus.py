import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Icarus reports these constructs as unsupported but still builds them
QUIET = re.compile(r"sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)")

CORE_MODELS = {
    "RM_IHPSG13_1P": ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_core_behavioral.v"],
    "RM_IHPSG13_2P": ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_2P_core_behavioral_ideal.v"],
}


class CannotRun(Exception):
    pass


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    return path


def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not folder.is_dir():
        raise CannotRun(f"{folder} does not exist")
    return folder


def cell_models():
    folder = kit() / "sg13g2_stdcell" / "verilog"
    return [existing(folder / "sg13g2_stdcell.v"), existing(folder / "sg13g2_udp.v")]


def cell_liberty():
    return existing(kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")


def sram_models(names):
    folder = kit() / "sg13g2_sram" / "verilog"
    files = []
    for name in sorted(names):
        files.append(existing(folder / f"{name}.v"))
        for prefix, cores in CORE_MODELS.items():
            if name.startswith(prefix):
                files.extend(existing(folder / core) for core in cores if existing(folder / core) not in files)
    return files


def delayed_models(files, work):
    # flops and SRAMs get 100 ps to their outputs, so that a flop behind a
    # deeper clock tree never takes the new value of the flop before it
    copies = []
    for path in files:
        text = Path(path).read_text()
        modules = re.split(r"(?=^module\s)", text, flags=re.MULTILINE)
        changed = []
        for module in modules:
            name = re.match(r"module\s+(\w+)", module)
            if name and re.match(r"sg13g2_s?df", name.group(1)):
                module = re.sub(r"\bbuf \((Q_N|Q),", r"buf #(0.1) (\1,", module)
            module = re.sub(r"assign\s+([AB]_DOUT)\s*=", r"assign #(0.1) \1 =", module)
            changed.append(module)
        copy = Path(work) / f"delayed_{Path(path).name}"
        copy.write_text("`timescale 1ns/10ps\n" + "".join(changed))
        copies.append(copy)
    return copies


def compile_bench(sources, top, image, log, defines=(), timeout=900):
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)]
    command += [f"-D{define}" for define in defines]
    command += [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("iverilog is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"iverilog took more than {timeout} s")
    Path(log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if not QUIET.search(line)]
        raise CannotRun("iverilog failed:\n  " + "\n  ".join(lines[:12]))


def run_bench(image, log, timeout=1800, work=None):
    command = ["vvp", "-n", str(Path(image).resolve())]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=work)
    except FileNotFoundError:
        raise CannotRun("vvp is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation took more than {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"vvp stopped with code {result.returncode}; see {log}")
    return result.stdout
