#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py     writes the AES known-answer cases for the testbench
# ----------------------------------------------------------------------

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from hrc_model import counter_block, encrypt

OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "aes_kat.hex"

# FIPS-197 appendix C.1
FIPS_KEY = 0x000102030405060708090A0B0C0D0E0F
FIPS_PLAINTEXT = 0x00112233445566778899AABBCCDDEEFF
FIPS_CIPHERTEXT = 0x69C4E0D86A7B0430D8CDB78070B4C55A

# Chosen inputs
FUSE_CONSTANT = 0xC3A5_5A3C_0F1E_2D4B_96E1_7887_D2B4_4B2D

SESSION_KEYS = [
    0x2B7E_1516_28AE_D2A6_ABF7_1588_09CF_4F3C,
    0x0000_0000_0000_0000_0000_0000_0000_0000,
    0xFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF,
]

# stream, IV, stream counter, frame number, data number
COUNTERS = [
    (0, 0x0000_0000_0000_0000, 0x0000_0000, 0x00_0000_0000, 0),
    (0, 0x0123_4567_89AB_CDEF, 0x0000_0001, 0x00_0000_0000, 1),
    (0, 0x0123_4567_89AB_CDEF, 0x0000_0001, 0x00_0000_0001, 0),
    (0, 0xF0E1_D2C3_B4A5_9687, 0xDEAD_BEEF, 0x12_3456_789A, 255),
    (0, 0xFFFF_FFFF_FFFF_FFFF, 0xFFFF_FFFF, 0x7F_FFFF_FFFF, 16383),
    (0, 0x0000_0000_0000_0000, 0x0000_0000, 0x00_0000_0000, 0x1FF_FFFF),
    (1, 0x0000_0000_0000_0000, 0x0000_0000, 0x00_0000_0000, 0),
    (1, 0x5A5A_5A5A_A5A5_A5A5, 0x0000_0002, 0x00_0000_0005, 3),
    (1, 0x5A5A_5A5A_A5A5_A5A5, 0x0000_0002, 0x00_0000_0006, 0),
    (1, 0x8000_0000_0000_0001, 0x8000_0000, 0x40_0000_0000, 100),
    (1, 0x0000_0001_0000_0000, 0x0000_0003, 0x7F_FFFF_FFFF, 10),
    (2, 0x0000_0000_0000_0000, 0x0000_0000, 0x00_0000_0000, 0),
    (2, 0x1111_2222_3333_4444, 0x5555_6666, 0x00_0000_0010, 1),
    (2, 0x1111_2222_3333_4444, 0x5555_6666, 0x00_0000_0011, 0),
    (2, 0xAAAA_AAAA_5555_5555, 0xFFFF_0000, 0x2A_AAAA_AAAA, 7),
    (2, 0x0F0F_0F0F_F0F0_F0F0, 0x0000_FFFF, 0x55_5555_5555, 4095),
]


def main():
    lines = [
        "// ----------------------------------------------------------------------",
        "// aes_kat.hex     AES-128 known answers for the testbench",
        "// ----------------------------------------------------------------------",
        "// Generated file, written by model/gen_cases.py. Do not edit by hand.",
        "// Each case is one line: key, counter block, expected keystream block,",
        "// 128 bits each in hex. The first case is FIPS-197 appendix C.1.",
        f"// The other keys are a session key XOR the fuse constant {FUSE_CONSTANT:032x}.",
        "",
        "// FIPS-197 appendix C.1",
        f"{FIPS_KEY:032x} {FIPS_PLAINTEXT:032x} {FIPS_CIPHERTEXT:032x}",
    ]

    for stream, iv, stream_counter, frame, data in COUNTERS:
        key = SESSION_KEYS[stream] ^ FUSE_CONSTANT
        block = counter_block(iv, stream_counter, frame, data)
        keystream = encrypt(key, block)
        lines.append("")
        lines.append(f"// stream {stream}, IV {iv:016x}, counter {stream_counter:08x}, "
                     f"frame {frame:010x}, block {data}")
        lines.append(f"{key:032x} {block:032x} {keystream:032x}")

    if encrypt(FIPS_KEY, FIPS_PLAINTEXT) != FIPS_CIPHERTEXT:
        sys.exit("gen_cases.py: the model's AES misses FIPS-197 appendix C.1")

    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(COUNTERS) + 1} cases to {OUTPUT}")


if __name__ == "__main__":
    main()
