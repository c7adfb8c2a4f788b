import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from mutation import Module, write


def lower_read_gate(port, value):
    memory = Module("sram_256x128").tie("u_read_gate", port, value)
    buffer = Module("error_buffer").use("u_half0", memory)
    return [memory, buffer]


MUTANTS = {
    "read_test": lambda: lower_read_gate("test_enable", "1'b1"),
    "read_reset": lambda: lower_read_gate("rst_n", "!rst_n"),
    "read_open": lambda: lower_read_gate("rst_n", "1'b0"),
    "read_closed": lambda: lower_read_gate("enable", "1'b0"),
}

if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    for name, build in MUTANTS.items():
        write(folder / f"{name}.sv", build())
