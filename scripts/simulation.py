"""Cell and SRAM models, edited copies and simulator runs for the project's own gate-level checks."""

import os
import re
import shlex
import subprocess

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


def kit_files(platform):
    folder = os.path.join(platform, "verilog", "stdcell")
    files = [os.path.join(folder, name) for name in KIT_MODELS]
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"missing cell model {path}")
    return files


def write_flavours(platform, path):
    """The kit models RVT cells only, so every LVT and SLVT cell becomes a shell around its RVT twin."""
    lines = ["// LVT and SLVT cells as their RVT twins, written by scripts/simulation.py"]
    for source in kit_files(platform):
        text = open(source).read()
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)endmodule", text, re.S):
            name, ports, body = match.group(1), match.group(2) or "", match.group(3)
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            for flavour in ("L", "SL"):
                if not ports:
                    lines += [f"module {name}_ASAP7_75t_{flavour};", "endmodule"]
                    continue
                lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                lines += [f"    {directions[port]} {port};" for port in ports]
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines += [f"    {name}_ASAP7_75t_R twin ({connections});", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_frame_buffer_model(platform, path):
    """The kit's 256x64 model ORs a write into the old word, so the copy writes it plainly."""
    source = os.path.join(platform, "verilog", "fakeram_256x64.v")
    text = open(source).read()
    fixed, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                           "mem[addr_in] <= wd_in;", text)
    if count != 1:
        raise SystemExit(f"{source}: the write statement was not found")
    with open(path, "w") as out:
        out.write("// fakeram_256x64 with a plain write, written by scripts/simulation.py from the kit's model\n")
        out.write(fixed)


def model_files(platform, folder):
    """Kit cells where they lie, the flavour shells and the SRAM models."""
    os.makedirs(folder, exist_ok=True)
    flavours = os.path.join(folder, "flavours.v")
    frame_buffer = os.path.join(folder, "fakeram_256x64.v")
    write_flavours(platform, flavours)
    write_frame_buffer_model(platform, frame_buffer)
    return kit_files(platform) + [flavours, frame_buffer, "models/fakeram7_64x256.v"]


def edited_copies(sources, edit, folder):
    """Copies of source files with a sed edit applied; an edit that changes none of them is an error."""
    os.makedirs(folder, exist_ok=True)
    targets = []
    changed = 0
    for source in sources:
        target = os.path.join(folder, os.path.basename(source))
        with open(target, "w") as out:
            subprocess.run(["sed", "-f", edit, source], stdout=out, check=True)
        changed += open(source).read() != open(target).read()
        targets.append(target)
    if not changed:
        raise SystemExit(f"{edit} changes nothing in {' '.join(sources)}")
    return targets


def simulate(top, sources, libraries, plusargs, log):
    """Runs a bench with the simulator command from the make include, and returns its exit status and output."""
    command = shlex.split(os.environ["SIMULATE"]) + [top] + sources
    for library in libraries:
        command += shlex.split(os.environ["SIMULATE_LIBRARY"]) + [library]
    command += plusargs
    timeout = int(os.environ.get("SIMULATE_SECONDS", "300"))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        status, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as expired:
        status, output = 124, (expired.stdout or b"").decode() + f"\ntimed out after {timeout} s\n"
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    return status, output
