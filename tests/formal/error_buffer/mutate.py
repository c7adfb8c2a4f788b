import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from mutation import Module, write


def lower_gate(gate, port, value):
    memory = Module("sram_256x128").tie(gate, port, value)
    buffer = Module("error_buffer").use("u_half0", memory)
    return [memory, buffer]


def lower_read_gate(port, value):
    return lower_gate("u_read_gate", port, value)


MUTANTS = {
    "macro_open": lambda: lower_gate("u_macro_gate", "rst_n", "1'b0"),
    "macro_reset": lambda: lower_gate("u_macro_gate", "rst_n", "1'b1"),
    "write_open": lambda: lower_gate("u_write_gate", "rst_n", "1'b0"),
    "macro_closed": lambda: lower_gate("u_macro_gate", "enable", "1'b0"),
    "read_test": lambda: lower_read_gate("test_enable", "1'b1"),
    "read_reset": lambda: lower_read_gate("rst_n", "!rst_n"),
    "read_open": lambda: lower_read_gate("rst_n", "1'b0"),
    "read_closed": lambda: lower_read_gate("enable", "1'b0"),
}

if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    for name, build in MUTANTS.items():
        write(folder / f"{name}.sv", build())
