import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or FLOW_HOME / "platforms/asap7")
KIT_MODELS = PLATFORM_DIR / "verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
THRESHOLDS = ("R", "L", "SL")
PROJECT_MODELS = [ROOT / "sim/ICGx1_ASAP7_75t_R.v", ROOT / "sim/fakeram_256x128.v"]

# A zero-delay clock tree reaches some flops a few events later than others, so those would take the data
# that their neighbors launch on the same edge. A small clock-to-output delay on every flop keeps each
# capture on the old value.
CLOCK_TO_OUTPUT = "0.02"            # ns


class ModelError(Exception):
    pass


def delay_flop_outputs(text, source):
    def module(match):
        body = match.group(0)
        name = re.match(r"module (\w+)", body).group(1)
        if not re.match(r"S?DFF?", name):
            return body
        body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, ", body, flags=re.M)
        if count != 1:
            raise ModelError(f"{source}: {name} has {count} output buffers, not one")
        return body

    return re.sub(r"^module \w+.*?^endmodule", module, text, flags=re.M | re.S)


def prepare(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in KIT_FILES:
        source = KIT_MODELS / name
        if not source.is_file():
            raise ModelError(f"no cell models at {source}")
        text = source.read_text()
        if "_SEQ_" in name:
            text = delay_flop_outputs(text, source)
        for threshold in THRESHOLDS:
            target = folder / f"{Path(name).stem}_{threshold}.v"
            flavored = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
            if "_SEQ_" in name and threshold == "R":
                flavored, count = re.subn(r"^module ICGx1_ASAP7_75t_R \(.*?^endmodule\n", "", flavored,
                                          flags=re.M | re.S)
                if count != 1:
                    raise ModelError(f"{source}: no ICGx1_ASAP7_75t_R to replace by the project's model")
            target.write_text(flavored)
            files.append(target)
    return files + PROJECT_MODELS
