# Hudson-DBC model constants

import os
import re

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_FILE = os.path.join(REPOSITORY, "rtl", "dbc_pkg.sv")


# Read one integer localparam from the RTL package
def package_value(name):
    with open(PACKAGE_FILE) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"{name} not found in {PACKAGE_FILE}")
    return int(match.group(1))


SEGMENTS = package_value("SEGMENTS")
DITHER_A1 = package_value("DITHER_A1")
DITHER_A2 = package_value("DITHER_A2")
MBLK_CYCLES = package_value("MBLK_CYCLES")
SRAM_WIDTH = 128 if SEGMENTS > 64 else 64
ENTRIES_PER_WORD = SRAM_WIDTH // 16
DITHER = (DITHER_A1, DITHER_A2)

# Stage weights, element 0 is the first decision (bit 6 or bit 4 of the stage field)
W1NOM = tuple(16 * w for w in (16384, 8192, 4096, 2048, 1024, 512, 512))
W2 = (16384, 8192, 4096, 2048, 1024, 512, 512)
W3 = (15616, 8448, 4576, 2464, 1344)

GINV_NOMINAL = 32768
DELAY1_RESET = 2
DELAY2_RESET = 1
LATENCY = 15
TILES_PER_CHANNEL = 8

# Chain word types
CHAIN_TABLE1 = 0
CHAIN_TABLE2 = 1
CHAIN_GINV = 2
CHAIN_WEIGHT = 3
CHAIN_SEED = 4
CHAIN_DELAYS = 5
CHAIN_COMMAND = 6

# Nominal amplifier gain and full scale of every stage in its own units
AMPLIFIER_GAIN = 32
FULL_SCALE = 32768
