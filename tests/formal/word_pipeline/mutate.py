import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from mutation import Module, write

MUTANTS = {
    "stages_open": lambda: [Module("top_word_pipeline").replace("loaded <= {loaded[1], load};", "loaded <= {loaded[1], 1'b1};")],
    "third_closed": lambda: [Module("top_word_pipeline").tie("u_gate3", "enable", "1'b0")],
}

if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    for name, build in MUTANTS.items():
        write(folder / f"{name}.sv", build())
