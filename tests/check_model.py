#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_model.py : cross-checks the SystemVerilog and Python models
# ------------------------------------------------------------------
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import mfsr_model as model  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--cases", type=int, default=3000)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--corrupt", action="store_true", help="spoil one expected value")
args = parser.parse_args()

build = os.path.join(ROOT, "build", "bench", "model")
os.makedirs(build, exist_ok=True)
random.seed(args.seed)

# Cases
lines = [f"E {k} {model.EXP[k]}" for k in range(256)]
for _ in range(50):
    p = [random.getrandbits(36) for _ in range(3)]
    lines.append(f"B {p[0]:x} {p[1]:x} {p[2]:x} {model.pack_beat(*p):x}")
for _ in range(args.cases):
    x0 = 32 * random.randrange(0, 128)
    y0 = random.choice([0, 1, 15, 16, 17, 31, 32, 537, 540, 1077, 1080, 2154, random.randrange(0, 2160)])
    n = 3 * random.randrange(1, 181)
    unit = model.Unit(x0, y0, n, random.getrandbits(1), random.getrandbits(1), random.randrange(4),
                      random.randrange(4), random.getrandbits(32))
    x = x0 + random.choice([0, 1, 15, 16, 31, 32, 47, 48, 255, random.randrange(256)])
    y = y0 + random.choice([0, n - 1, random.randrange(n)])
    sums = unit.pixel_sums(x, y)
    pixel, zero = model.pixel_from_sums(sums)
    lines.append(f"P {unit.seed} {x0} {y0} {n} {unit.px} {unit.py} {unit.pattern} {unit.mode} {x} {y} "
                 f"{sums:x} {pixel:x} {int(zero)}")
if args.corrupt:
    fields = lines[-1].split()
    fields[12] = f"{int(fields[12], 16) ^ 1:x}"
    lines[-1] = " ".join(fields)
cases = os.path.join(build, "cases.txt")
with open(cases, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Build and replay
binary = os.path.join(build, "obj", "Vmfsr_model_check")
subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "--Mdir", os.path.join(build, "obj"),
                "--top-module", "mfsr_model_check", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                os.path.join(ROOT, "model", "mfsr_model_pkg.sv"),
                os.path.join(ROOT, "model", "mfsr_model_check.sv")],
               check=True, stdout=subprocess.DEVNULL)
result = subprocess.run([binary, f"+cases={cases}"], capture_output=True, text=True)
print(result.stdout.strip())
passed = result.returncode == 0 and "MODEL CHECK PASS" in result.stdout
sys.exit(0 if passed else 1)
