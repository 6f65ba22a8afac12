#!/usr/bin/env python3

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEPTHS = (4, 8, 12)
LIMIT = 600
PERIOD_NS = 7.5

# the kit's clock gate holds its enable in a latch that is open while CLK is low
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);
  reg enable_latched;
  always @* begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def sram_models():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    return [kit / "RM_IHPSG13_2P_256x32_c2_bm_bist.v", kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def prepare(depth):
    folder = ROOT / "build/throughput" / f"depth_{depth}"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    package = folder / "rtl/rpe_pkg.sv"
    text, count = re.subn(r"(localparam int OUT_DEPTH = )\d+;", rf"\g<1>{depth};", package.read_text())
    if count != 1:
        raise SystemExit(f"OUT_DEPTH not found once in {package}")
    package.write_text(text)
    (folder / "sg13g2_slgcp_1.v").write_text(CLOCK_GATE_MODEL)
    return folder


def build(folder):
    rtl = folder / "rtl"
    sources = [rtl / "rpe_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "rpe_pkg.sv")
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
        "--top-module", "pacaya_rpe_tb", f"-I{ROOT / 'tb'}", "+define+FUNCTIONAL",
        *map(str, sources), *map(str, sram_models()), str(folder / "sg13g2_slgcp_1.v"),
        str(ROOT / "tb/pacaya_rpe_tb.sv"), "--Mdir", str(folder / "obj"), "-o", "sim",
    ]
    log = folder / "build.log"
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"Verilator failed for {folder.name}, see {log}")
    return folder / "obj/sim"


def run(simulator):
    result = subprocess.run([str(simulator), "+test=workload", f"+period_ns={PERIOD_NS}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    figure = re.search(r"^FIGURE unit_cycles (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or not figure:
        print("\n".join(lines[-20:]))
        raise SystemExit(f"the workload run failed with {simulator}")
    return int(figure.group(1))


def main():
    cycles = {}
    for depth in DEPTHS:
        cycles[depth] = run(build(prepare(depth)))
        print(f"OUT_DEPTH {depth}: unit_cycles {cycles[depth]}", flush=True)
    failed = False
    if len(set(cycles.values())) != 1:
        print("unit_cycles differ between the staging depths")
        failed = True
    if max(cycles.values()) > LIMIT:
        print(f"unit_cycles above {LIMIT}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
