import re
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


class ModelError(Exception):
    pass


# run-time cell models
# The kit's models carry only the RVT names, so the LVT and SLVT copies are renamed. Cells with
# a project model (the clock gate) are taken out of the kit's files. Taps, fill and decap come
# from the flow's empty modules.
def write_cell_models(folder, flow_home):
    kit = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if len(sources) < 2 or not sources[-1].exists():
        raise ModelError(f"no cell models in {kit}")
    own = {path.stem: path for path in (PROJECT / "tb/models").glob("*_ASAP7_75t_R.sv")}
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            for name in own:
                text = re.sub(rf"^module {name} .*?^endmodule\s*$", "", text, flags=re.M | re.S)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            # Flop and latch outputs change 10 ps after the clock, so that a flop behind more
            # clock buffers still samples the old value in a run without delays.
            if "_SEQ_" in source.name:
                text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.01 (\2,", text, flags=re.M)
            target = folder / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            files.append(target)
        for name, path in own.items():
            target = folder / f"{name[:-2]}_{flavour}.sv"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text()))
            files.append(target)
    return files


# run-time memory models
# The kit's models OR each write into the old word, so the copies store the written word.
def write_memory_models(folder, flow_home):
    kit = Path(flow_home) / "platforms/asap7/verilog"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in ("fakeram7_256x32", "fakeram7_256x256", "fakeram_256x128"):
        text = (kit / f"{name}.v").read_text()
        text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            raise ModelError(f"the write of {name}'s kit model has changed")
        target = folder / f"{name}.v"
        target.write_text(text)
        files.append(target)
    files.append(PROJECT / "rtl/fakeram7_128x64_model.sv")
    return files
