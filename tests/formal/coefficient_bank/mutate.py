import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from mutation import Module, write

HOLD_LEAK = "assign hold_leak = hold_late ? update_stage_leak[9] : update_stage_leak[8];"

MUTANTS = {
    "leak_early": lambda: [Module("coefficient_bank").replace(HOLD_LEAK, HOLD_LEAK.replace("hold_late ?", "1'b0 ?"))],
    "low_reset": lambda: [Module("coefficient_bank").tie("u_cfg_low_gate", "rst_n", "1'b1")],
    "leak_late": lambda: [Module("coefficient_bank").replace(HOLD_LEAK, HOLD_LEAK.replace("hold_late ?", "1'b1 ?"))],
    "low_open": lambda: [Module("coefficient_bank").tie("u_cfg_low_gate", "enable", "1'b1")],
}

if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    for name, build in MUTANTS.items():
        write(folder / f"{name}.sv", build())
