import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from mutation import Module, write


def gradient_gate(instance, port, value):
    return [Module("gadolinite_gradient").tie(instance, port, value)]


def products_gate(port, value):
    products = Module("gradient_products").tie("u_gate_product", port, value)
    gradient = Module("gadolinite_gradient").use("u_products", products)
    return [products, gradient]


MUTANTS = {
    "inc2_open": lambda: gradient_gate("u_gate_inc2", "rst_n", "1'b0"),
    "inc1_open": lambda: gradient_gate("u_gate_inc1", "enable", "1'b1"),
    "upper_reset": lambda: gradient_gate("u_gate_upper", "rst_n", "1'b1"),
    "product_open": lambda: products_gate("enable", "1'b1"),
    "product_reset": lambda: products_gate("rst_n", "!rst_n"),
    "inc0_closed": lambda: gradient_gate("u_gate_inc0", "enable", "1'b0"),
}

if __name__ == "__main__":
    folder = pathlib.Path(sys.argv[1])
    for name, build in MUTANTS.items():
        write(folder / f"{name}.sv", build())
