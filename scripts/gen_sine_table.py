#!/usr/bin/env python3
"""Quarter-wave sine table of the NCO"""

import math

ENTRIES = 64
AMPLITUDE = 511
PERIOD = 256


def main():
    # Print the case items of T(j) for tfe_nco.sv
    for index in range(ENTRIES):
        angle = 2.0 * math.pi * (index + 0.5) / PERIOD
        value = round(AMPLITUDE * math.sin(angle))
        print(f"      6'd{index}: magnitude = 9'd{value};")


if __name__ == "__main__":
    main()
