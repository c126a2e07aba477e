#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile
from pathlib import Path

EM_SCALE = 0.70
DATA_MAX_TRANSITION = 0.8
RELEASED_CELLS = ["sg13g2_slgcp_1"]


def fail(message):
    sys.exit(f"make_platform: {message}")


# DONT_USE RELEASE
def release_cells(config):
    text = config.read_text()
    match = re.search(r"export DONT_USE_CELLS \+= \\\n((?:[^\n]*\\\n)*[^\n]*\n)", text)
    if not match:
        fail(f"no DONT_USE_CELLS list in {config}")
    names = match.group(1).replace("\\", " ").split()
    for cell in RELEASED_CELLS:
        if cell not in names:
            fail(f"{cell} is not in the DONT_USE_CELLS list of {config}")
    kept = [name for name in names if name not in RELEASED_CELLS]
    block = "export DONT_USE_CELLS += \\\n" + " \\\n".join(kept) + "\n"
    config.write_text(text[:match.start()] + block + text[match.end():])


# ELECTROMIGRATION LIMITS
def scale_current_density(tech_lef):
    pattern = re.compile(r"(DCCURRENTDENSITY\s+AVERAGE\s+)([0-9.eE+-]+)(\s*;)")
    text = tech_lef.read_text()
    if re.search(r"DCCURRENTDENSITY\s+AVERAGE\s*\n", text):
        fail(f"{tech_lef} has a DCCURRENTDENSITY table, which this script does not scale")
    scaled, count = pattern.subn(
        lambda m: f"{m.group(1)}{float(m.group(2)) * EM_SCALE:.6g}{m.group(3)}", text)
    if count == 0 or count != text.count("DCCURRENTDENSITY"):
        fail(f"unexpected DCCURRENTDENSITY statements in {tech_lef}")
    tech_lef.write_text(scaled)
    return count


# TRANSITION LIMITS
def tighten_transition(liberty):
    pattern = re.compile(r'(\b(?:default_)?max_transition\s*:\s*)("?)([0-9.eE+-]+)("?)')
    count = 0

    def clamp(match):
        nonlocal count
        if float(match.group(3)) <= DATA_MAX_TRANSITION:
            return match.group(0)
        count += 1
        return f"{match.group(1)}{match.group(2)}{DATA_MAX_TRANSITION}{match.group(4)}"

    text = liberty.read_text()
    if "default_max_transition" not in text:
        text = re.sub(r"(library\s*\([^)]*\)\s*\{\n)",
                      rf"\1  default_max_transition : {DATA_MAX_TRANSITION};\n", text, count=1)
        count += 1
    liberty.write_text(pattern.sub(clamp, text))
    return count


# SRAM LOAD LIMITS
# The SRAM views state max_capacitance in farads under a pF unit (6.4e-14), a
# limit no load meets, which stops the resizer (RSZ-0169). The copy gives the
# same 64 fF in pF.
def sram_capacitance(liberty):
    pattern = re.compile(r'(\bmax_capacitance\s*:\s*)("?)([0-9.eE+-]+)("?)')
    count = 0

    def convert(match):
        nonlocal count
        value = float(match.group(3))
        if value >= 1e-9:
            return match.group(0)
        count += 1
        return f"{match.group(1)}{match.group(2)}{value * 1e12:.6g}{match.group(4)}"

    liberty.write_text(pattern.sub(convert, liberty.read_text()))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default="build/platform")
    args = parser.parse_args()

    source = Path(args.flow_home) / "platforms" / "ihp-sg13g2"
    if not (source / "config.mk").is_file():
        fail(f"no ihp-sg13g2 platform under {source.parent}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    target = out / "ihp-sg13g2"

    # The copy is built beside the target and renamed in one step, so that a run
    # reading the platform never sees it half written.
    staging = Path(tempfile.mkdtemp(prefix=".ihp-sg13g2.", dir=out))
    copy = staging / "ihp-sg13g2"
    shutil.copytree(source, copy, symlinks=False)
    for path in copy.rglob("*"):
        if path.is_file():
            path.chmod(0o644)

    release_cells(copy / "config.mk")
    layers = scale_current_density(copy / "lef" / "sg13g2_tech.lef")
    limits = sum(tighten_transition(lib) for lib in sorted((copy / "lib").glob("*.lib")))
    loads = sum(sram_capacitance(lib) for lib in sorted((copy / "lib").glob("RM_IHPSG13_*.lib")))
    for needed in ("sg13g2.lyt", "sg13g2.lyp", "sg13g2.map"):
        if not (copy / needed).is_file():
            fail(f"{needed} did not come along")
    summary = (f"released {' '.join(RELEASED_CELLS)}, {layers} current densities x{EM_SCALE}, "
               f"{limits} transition limits at {DATA_MAX_TRANSITION} ns, {loads} SRAM load limits in pF")
    (copy / "graded").write_text(summary + "\n")

    old = None
    if target.exists():
        old = Path(tempfile.mkdtemp(prefix=".old.", dir=out))
        target.rename(old / "ihp-sg13g2")
    copy.rename(target)
    shutil.rmtree(staging)
    if old:
        shutil.rmtree(old)
    print(f"make_platform: {target}: {summary}")


if __name__ == "__main__":
    main()
