from .gadolinite_model import (
    ACTIVE, CLEAR_CYCLES, DELAY, ERRDROP, LATENCY, LEAK, PASSES, STEP,
    OP_COEFFICIENT_READ, OP_COEFFICIENT_WRITE,
    GadoliniteModel, Inputs, OutsideSpecification, Result, Stimulus,
    coefficient_header, filter_bin, increment, leak_update,
    pack_channels, pack_coefficient, register_read, register_write, run,
    unpack_channels, unpack_coefficient, unpack_spectrum,
)

__all__ = [
    "ACTIVE", "CLEAR_CYCLES", "DELAY", "ERRDROP", "LATENCY", "LEAK", "PASSES", "STEP",
    "OP_COEFFICIENT_READ", "OP_COEFFICIENT_WRITE",
    "GadoliniteModel", "Inputs", "OutsideSpecification", "Result", "Stimulus",
    "coefficient_header", "filter_bin", "increment", "leak_update",
    "pack_channels", "pack_coefficient", "register_read", "register_write", "run",
    "unpack_channels", "unpack_coefficient", "unpack_spectrum",
]
