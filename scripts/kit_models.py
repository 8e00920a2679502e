# ----------------------------------------------------------------------------
# kit_models.py
# ASAP7 kit cell and SRAM models for Icarus
# ----------------------------------------------------------------------------

import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms/asap7/verilog"
KIT_CELLS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# SRAM model
# ----------------------------------------------------------------------------

# Icarus rejects the kit model's specify block, and its write ORs the new
# word into the old one, which keeps an unknown word unknown for ever. The
# copy drops the block and makes the write plain, as the SRAM does.
def sram_model(work):
    text = (KIT / "fakeram_256x64.v").read_text()
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)
    text = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    path = work / "fakeram_256x64.v"
    path.write_text(text)
    return path


# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

def kit_modules():
    modules = {}
    primitives = {}
    for name in KIT_CELLS:
        text = (KIT / "stdcell" / name).read_text()
        for body in re.findall(r"^primitive\b.*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        for body in re.findall(r"^module\b.*?^endmodule", text, flags=re.S | re.M):
            cell = re.match(r"module\s+(\w+)", body).group(1)
            modules[cell] = body
    return modules, list(primitives.values())


# Every kit module is renamed to a private suffix, and each cell that the
# netlist uses gets a wrapper of its own name around it. Flip-flop wrappers
# delay Q by 1 ps, because in a zero-delay netlist a gated clock arrives a
# few delta cycles after the flops that feed its domain have switched.
# Physical cells without pins (taps, fillers) get an empty wrapper.
def cell_models(netlist, work):
    modules, primitives = kit_modules()
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist.read_text(), flags=re.M)))
    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives
    for cell, body in modules.items():
        lines.append(body.replace(cell, cell + "_KIT", 1))
    for cell in used:
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            raise ModelError(f"no kit model for {cell}")
        body = modules[base]
        header = re.match(r"module\s+\w+\s*\((.*?)\);", body, flags=re.S)
        if header is None:
            lines += [f"module {cell};", "endmodule", ""]
            continue
        pins = [pin.strip() for pin in header.group(1).split(",") if pin.strip()]
        outputs = []
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M):
            outputs += [pin.strip() for pin in declaration.split(",")]
        sequential = cell.startswith(("DFF", "SDF"))
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"    {'output' if pin in outputs else 'input'} {pin};")
        if sequential:
            for pin in outputs:
                lines.append(f"    wire {pin}_next;")
                lines.append(f"    assign #0.001 {pin} = {pin}_next;")
        connections = ", ".join(f".{pin}({pin}_next)" if sequential and pin in outputs else f".{pin}({pin})"
                                for pin in pins)
        lines.append(f"    {base}_KIT u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    path = work / "cells.v"
    path.write_text("\n".join(lines) + "\n")
    return path, len(used)
