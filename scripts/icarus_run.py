# Icarus Verilog runs of s2ac_top

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


class RunError(Exception):
    pass


def icarus_major(tool):
    try:
        result = subprocess.run([tool, "-V"], capture_output=True, text=True)
    except OSError:
        return None
    match = re.search(r"version (\d+)", result.stdout + result.stderr)
    return int(match.group(1)) if match else None


def check_tools(need_patch):
    for tool in ["iverilog", "vvp"] + (["patch"] if need_patch else []):
        if shutil.which(tool) is None:
            raise RunError(f"{tool} not found on PATH")

    # Older Icarus leaves the delayed nets of the kit's timing checks undriven
    for tool in ("iverilog", "vvp"):
        major = icarus_major(tool)
        if major is None or major < 13:
            raise RunError(f"{shutil.which(tool)} is Icarus Verilog {major}, and version 13 or later is needed")


def cell_model():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RunError("FLOW_HOME is not set, so the ICGx1_ASAP7_75t_R model can't be found")
    path = Path(flow_home) / CELL_MODEL
    if not path.is_file():
        raise RunError(f"cell model {path} is missing")
    return path


def rtl_files(src):
    """The top's RTL files, named as in designs/s2ac_top.json, under the source folder src"""
    try:
        design = json.loads((ROOT / "designs/s2ac_top.json").read_text())
        names = list(design["files"])
    except (OSError, ValueError, KeyError) as error:
        raise RunError(f"can't read designs/s2ac_top.json: {error}")
    files = [Path(src) / name for name in names]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RunError(f"missing RTL files: {' '.join(missing)}")
    return [str(path) for path in files]


def memory_models(src):
    models = sorted(str(path) for path in (Path(src) / "tb/models").glob("*.sv"))
    if not models:
        raise RunError(f"no SRAM models in {src}/tb/models")
    return models


def patched_copy(files, src, patch, copy, say):
    """Copy the files below src into copy, apply the patch there and return the copies"""
    names = [Path(path).relative_to(src) for path in files]
    for name in names:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(Path(src) / name, copy / name)
    say(f"applying {patch} to a copy in {copy}")
    result = subprocess.run(["patch", "-p1", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            stdin=subprocess.DEVNULL, capture_output=True, text=True)
    say(result.stdout.rstrip())
    if result.returncode != 0:
        say(result.stderr.rstrip())
        raise RunError("the patch does not apply")
    return [str(copy / name) for name in names]


def compile_bench(out, top, sources, include_dirs, say):
    image = out / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top] + [f"-I{path}" for path in include_dirs]
    command += [str(path) for path in sources]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    messages = (result.stdout + result.stderr).splitlines()
    limitations = [line for line in messages if "sorry:" in line]
    others = [line for line in messages if "sorry:" not in line and line.strip()]
    say(f"{len(limitations)} Icarus limitation notes, listed in {out}/compile.log")
    for line in others:
        print(line)
    if result.returncode != 0:
        raise RunError(f"iverilog exited with {result.returncode}")
    return image


def simulate(out, name, image, plusargs, timeout):
    """Run the image; return its exit status and printed lines, which NAME.log keeps"""
    command = ["vvp", "-n", str(image)] + plusargs
    (out / f"{name}.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"simulation {name} ran past {timeout} s")
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()
