import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from mutation import Module, write

MUTANTS = {
    "bin_reset": lambda: [Module("gadolinite_slice").replace("      cfg_bin_q <= '0;\n", "      cfg_bin_q <= cfg_in_bin;\n")],
    "bin_flip": lambda: [Module("gadolinite_slice").replace("      cfg_bin_q <= cfg_in_bin;\n", "      cfg_bin_q <= cfg_in_bin ^ 8'd1;\n")],
}

if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    for name, build in MUTANTS.items():
        write(folder / f"{name}.sv", build())
