# ----------------------------------------------------------------------
# test_model.py     checks of the reference model
# ----------------------------------------------------------------------

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from hrc_model import (DISABLED, RUNNING, WAITING, HrcModel, counter_block, encrypt,
                       keystream_word, output_rule)

FUSE = 0x0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0
KEYS = [
    0x0011_2233_4455_6677_8899_AABB_CCDD_EEFF,
    0xA0A1_A2A3_A4A5_A6A7_A8A9_AAAB_ACAD_AEAF,
    0x1357_9BDF_0246_8ACE_FDB9_7531_ECA8_6420,
]
IVS = [0x0102_0304_0506_0708, 0x1112_1314_1516_1718, 0x2122_2324_2526_2728]
COUNTERS = [0x0000_0000, 0x0000_0001, 0x8000_0002]
INITIAL_FRAME = 10
LENGTH = 8


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def base(s):
    return 0x0100 + 0x40 * s


def configured_model(frame_len=LENGTH):
    model = HrcModel()
    model.load_fuse(FUSE)
    assert model.write(0x0004, frame_len)
    for s in range(3):
        for i in range(4):
            assert model.write(base(s) + 4 * i, (KEYS[s] >> (96 - 32 * i)) & 0xFFFF_FFFF)
        assert model.write(base(s) + 0x10, IVS[s] >> 32)
        assert model.write(base(s) + 0x14, IVS[s] & 0xFFFF_FFFF)
        assert model.write(base(s) + 0x18, COUNTERS[s])
        assert model.write(base(s) + 0x1C, INITIAL_FRAME)
        assert model.write(base(s) + 0x24, 0x2)
        model.complete_expansion(s)
    return model


def enable(model, *streams):
    for s in streams:
        assert model.write(base(s) + 0x24, 0x1)


def keystream(s, frame, word):
    return keystream_word(KEYS[s] ^ FUSE, IVS[s], COUNTERS[s], frame, word)


def upstream(index):
    return (0x9E37_79B9 * (index + 1)) & 0xFFFF_FFFF


def expected(data, frames, word):
    """Both outputs with all three streams running on the given frames."""
    ks = [keystream(s, frames[s], word) for s in range(3)]
    return data ^ ks[0] ^ ks[1], data ^ ks[0] ^ ks[2]


def send_frame(model, words, first_index=0, start=True):
    results = []
    for j in range(words):
        data = upstream(first_index + j)
        results.append((data, model.accept_word(data, start and j == 0)))
    return results


def state(model, s):
    return (model.read(base(s) + 0x28) >> 1) & 3


def next_frame(model, s):
    return (model.read(base(s) + 0x30) << 32) | model.read(base(s) + 0x2C)


# ----------------------------------------------------------------------
# AES and counter block
# ----------------------------------------------------------------------

def test_fips197_c1():
    key = 0x000102030405060708090A0B0C0D0E0F
    plaintext = 0x00112233445566778899AABBCCDDEEFF
    assert encrypt(key, plaintext) == 0x69C4E0D86A7B0430D8CDB78070B4C55A


def test_counter_block_fields():
    block = counter_block(0x0123_4567_89AB_CDEF, 0x0000_00FF, 0x7F_FFFF_FFFF, 5)
    assert block >> 64 == 0x0123_4567_89AB_CD10
    assert (block >> 25) & ((1 << 39) - 1) == 0x7F_FFFF_FFFF
    assert block & ((1 << 25) - 1) == 5


# ----------------------------------------------------------------------
# Output rule
# ----------------------------------------------------------------------

def test_output_rule_rows():
    data, ks0, ks1 = 0x1234_5678, 0x0F0F_0F0F, 0xA5A5_A5A5
    assert output_rule(data, True, True, ks0, ks1) == data ^ ks0 ^ ks1
    assert output_rule(data, True, False, ks0, ks1) == 0
    assert output_rule(data, False, True, ks0, ks1) == data ^ ks1
    assert output_rule(data, False, False, ks0, ks1) == data


def test_output_rule_in_model():
    model = configured_model()
    enable(model, 0, 1)
    data = upstream(0)
    dn0, dn1, sof = model.accept_word(data, True)
    assert sof
    assert dn0 == data ^ keystream(0, INITIAL_FRAME, 0) ^ keystream(1, INITIAL_FRAME, 0)
    assert dn1 == 0

    model = configured_model()
    enable(model, 2)
    dn0, dn1, _ = model.accept_word(data, True)
    assert dn0 == data
    assert dn1 == data ^ keystream(2, INITIAL_FRAME, 0)


def test_running_frames():
    model = configured_model()
    enable(model, 0, 1, 2)
    for frame in range(3):
        for j, (data, outputs) in enumerate(send_frame(model, LENGTH, frame * LENGTH)):
            frames = [INITIAL_FRAME + frame] * 3
            assert outputs[:2] == expected(data, frames, j)
    assert all(state(model, s) == RUNNING for s in range(3))
    assert model.read(0x0010) == 0


# ----------------------------------------------------------------------
# Alignment errors
# ----------------------------------------------------------------------

def test_early_frame_start():
    model = configured_model()
    enable(model, 0, 1, 2)
    send_frame(model, LENGTH)
    send_frame(model, 5, 100)

    data = upstream(200)
    dn0, dn1, _ = model.accept_word(data, True)
    assert model.read(0x0010) & 1
    assert all(model.read(base(s) + 0x28) & 0x8 for s in range(3))
    # The early start itself begins the frame that the source sends
    assert (dn0, dn1) == expected(data, [INITIAL_FRAME + 2] * 3, 0)
    for j, (data, outputs) in enumerate(send_frame(model, LENGTH, 300)):
        assert outputs[:2] == expected(data, [INITIAL_FRAME + 3] * 3, j)


def test_late_frame_start():
    model = configured_model()
    enable(model, 0, 1, 2)
    send_frame(model, LENGTH)

    results = send_frame(model, LENGTH + 2, 100)
    for j, (data, outputs) in enumerate(results[:LENGTH]):
        assert outputs[:2] == expected(data, [INITIAL_FRAME + 1] * 3, j)
    # Late words pass unchanged, every stream waits
    for data, outputs in results[LENGTH:]:
        assert outputs[:2] == (data, data)
    assert model.read(0x0010) & 1
    assert all(state(model, s) == WAITING for s in range(3))

    for j, (data, outputs) in enumerate(send_frame(model, LENGTH, 200)):
        assert outputs[:2] == expected(data, [INITIAL_FRAME + 2] * 3, j)


def test_two_close_flushes():
    model = configured_model()
    enable(model, 0, 1, 2)
    send_frame(model, LENGTH)
    send_frame(model, 3, 100)

    model.accept_word(upstream(150), True)
    data = upstream(151)
    dn0, dn1, _ = model.accept_word(data, True)
    assert (dn0, dn1) == expected(data, [INITIAL_FRAME + 3] * 3, 0)
    for j, (data, outputs) in enumerate(send_frame(model, LENGTH - 1, 160, start=False)):
        assert outputs[:2] == expected(data, [INITIAL_FRAME + 3] * 3, j + 1)

    # Disabled and enabled twice in a row: restarts on the initial frame
    for _ in range(2):
        assert model.write(base(1) + 0x24, 0x0)
        enable(model, 1)
    data = upstream(400)
    dn0, _, _ = model.accept_word(data, True)
    assert dn0 == data ^ keystream(0, INITIAL_FRAME + 4, 0) ^ keystream(1, INITIAL_FRAME, 0)


def test_enabled_stream_waits_for_block_zero():
    model = configured_model()
    enable(model, 0, 1, 2)
    data = upstream(0)
    dn0, dn1, _ = model.accept_word(data, True, ready={0, 2})
    assert state(model, 1) == WAITING
    assert dn0 == 0
    assert dn1 == data ^ keystream(0, INITIAL_FRAME, 0) ^ keystream(2, INITIAL_FRAME, 0)
    send_frame(model, LENGTH - 1, 1, start=False)
    data = upstream(50)
    dn0, _, _ = model.accept_word(data, True)
    assert dn0 == data ^ keystream(0, INITIAL_FRAME + 1, 0) ^ keystream(1, INITIAL_FRAME, 0)


# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

def test_identification():
    assert HrcModel(round_units=2).read(0x0000) == 0x4852_4302
    assert HrcModel().read(0x0004) == 0x400


def test_refusals():
    model = HrcModel()
    assert not model.write(base(0) + 0x24, 0x2)
    assert model.read(base(0) + 0x28) & 0x10
    assert not model.write(base(0) + 0x24, 0x1)

    model = configured_model()
    assert not model.write(base(1) + 0x24, 0x3)
    assert state(model, 1) == DISABLED
    enable(model, 1)
    assert not model.write(0x0004, 16)
    assert model.read(0x0004) == LENGTH
    assert model.read(0x0010) == 0x2
    assert not model.write(base(1) + 0x00, 0xFFFF_FFFF)
    assert not model.write(base(1) + 0x10, 0xFFFF_FFFF)
    assert model.read(base(1) + 0x10) == IVS[1] >> 32
    assert model.read(base(1) + 0x28) & 0x10
    assert model.read(base(0) + 0x28) & 0x10 == 0

    model.write(base(1) + 0x28, 0x10)
    model.write(0x0010, 0x2)
    assert model.read(base(1) + 0x28) & 0x10 == 0
    assert model.read(0x0010) == 0

    # Disabling with a load keys in the same write
    assert not model.write(base(1) + 0x24, 0x2)
    assert state(model, 1) == DISABLED
    assert not model.write(0x0004, 0)


def test_key_write_during_expansion():
    model = configured_model()
    assert model.write(base(0) + 0x24, 0x2)
    assert model.read(base(0) + 0x28) & 0x21 == 0x20
    assert not model.write(base(0) + 0x0C, 0x1234)
    assert not model.write(base(2) + 0x24, 0x2)
    model.complete_expansion(0)
    assert model.read(base(0) + 0x28) & 0x21 == 0x01


def test_bist_clears_streams():
    model = configured_model()
    enable(model, 0, 1, 2)
    send_frame(model, 4)
    model.bist_start()
    assert all(state(model, s) == DISABLED for s in range(3))
    assert all(model.read(base(s) + 0x28) & 1 == 0 for s in range(3))
    data = upstream(9)
    assert model.accept_word(data, False)[:2] == (data, data)
    model.bist_finish(1 << 5)
    assert model.read(0x000C) == 0x3 | (1 << 21)
    assert not model.write(base(0) + 0x24, 0x2)
    model.bist_release()
    assert model.write(base(0) + 0x24, 0x2)


# ----------------------------------------------------------------------
# Next frame number and revision
# ----------------------------------------------------------------------

def test_next_frame_disabled():
    model = HrcModel()
    assert all(next_frame(model, s) == 0 for s in range(3))

    model = configured_model()
    assert all(next_frame(model, s) == INITIAL_FRAME for s in range(3))
    assert model.write(base(2) + 0x20, 0x55)
    assert model.write(base(2) + 0x1C, 0x1234_5678)
    assert model.read(base(2) + 0x30) == 0x55
    assert model.read(base(2) + 0x2C) == 0x1234_5678

    # Disabled after two frames: back to the initial frame number
    enable(model, 0, 1)
    send_frame(model, LENGTH)
    send_frame(model, LENGTH, 100)
    assert next_frame(model, 0) == INITIAL_FRAME + 2
    assert model.write(base(0) + 0x24, 0x0)
    assert next_frame(model, 0) == INITIAL_FRAME
    assert next_frame(model, 1) == INITIAL_FRAME + 2


def test_next_frame_waiting_and_running():
    model = configured_model()
    enable(model, 0, 1, 2)
    assert all(next_frame(model, s) == INITIAL_FRAME for s in range(3))

    # Stream 1 misses the first frame start and waits for the next one
    model.accept_word(upstream(0), True, ready={0, 2})
    assert next_frame(model, 0) == INITIAL_FRAME + 1
    assert next_frame(model, 1) == INITIAL_FRAME
    assert next_frame(model, 2) == INITIAL_FRAME + 1

    send_frame(model, LENGTH - 1, 1, start=False)
    assert next_frame(model, 0) == INITIAL_FRAME + 1
    assert next_frame(model, 1) == INITIAL_FRAME

    send_frame(model, LENGTH, 100)
    assert all(state(model, s) == RUNNING for s in range(3))
    assert next_frame(model, 0) == INITIAL_FRAME + 2
    assert next_frame(model, 1) == INITIAL_FRAME + 1
    assert next_frame(model, 2) == INITIAL_FRAME + 2


def test_next_frame_after_late_word():
    model = configured_model()
    enable(model, 0, 1)
    send_frame(model, LENGTH)
    send_frame(model, LENGTH, 100)
    enable(model, 2)
    send_frame(model, 2, 200, start=False)
    assert model.read(0x0010) & 1
    assert all(state(model, s) == WAITING for s in range(3))

    # The error leaves the count as it was
    assert next_frame(model, 0) == INITIAL_FRAME + 2
    assert next_frame(model, 1) == INITIAL_FRAME + 2
    assert next_frame(model, 2) == INITIAL_FRAME

    send_frame(model, LENGTH, 300)
    assert next_frame(model, 0) == INITIAL_FRAME + 3
    assert next_frame(model, 1) == INITIAL_FRAME + 3
    assert next_frame(model, 2) == INITIAL_FRAME + 1


def test_next_frame_after_early_frame_start():
    model = configured_model()
    enable(model, 0, 1)
    send_frame(model, LENGTH)
    send_frame(model, 5, 100)
    enable(model, 2)
    assert next_frame(model, 0) == INITIAL_FRAME + 2

    # The model releases a held frame start as it is accepted, so the read
    # during the hold is left to the testbench.
    model.accept_word(upstream(200), True, ready=set())
    assert model.read(0x0010) & 1
    assert state(model, 0) == RUNNING
    assert state(model, 2) == WAITING
    assert next_frame(model, 0) == INITIAL_FRAME + 3
    assert next_frame(model, 1) == INITIAL_FRAME + 3
    assert next_frame(model, 2) == INITIAL_FRAME


def test_next_frame_after_bist():
    model = configured_model()
    enable(model, 0, 1, 2)
    send_frame(model, LENGTH)
    send_frame(model, LENGTH, 100)
    assert next_frame(model, 0) == INITIAL_FRAME + 2

    model.bist_start()
    assert all(next_frame(model, s) == INITIAL_FRAME for s in range(3))
    send_frame(model, LENGTH, 200)
    assert all(next_frame(model, s) == INITIAL_FRAME for s in range(3))
    assert model.write(base(1) + 0x1C, 0x8000_0001)
    assert next_frame(model, 1) == 0x8000_0001

    model.bist_finish()
    model.bist_release()
    assert next_frame(model, 0) == INITIAL_FRAME
    assert next_frame(model, 1) == 0x8000_0001


def test_next_frame_after_core_reset():
    model = configured_model()
    assert model.write(base(0) + 0x20, 0x3C)
    enable(model, 0, 1, 2)
    send_frame(model, LENGTH)
    assert model.read(base(0) + 0x30) == 0x3C
    assert next_frame(model, 1) == INITIAL_FRAME + 1

    model.core_reset()
    for s in range(3):
        assert model.read(base(s) + 0x2C) == 0
        assert model.read(base(s) + 0x30) == 0


def test_next_frame_carry():
    model = configured_model()
    assert model.write(base(0) + 0x1C, 0xFFFF_FFFF)
    assert model.write(base(1) + 0x1C, 0xFFFF_FFFF)
    assert model.write(base(1) + 0x20, 0x7F)
    enable(model, 0, 1)
    assert model.read(base(0) + 0x30) == 0x00
    assert model.read(base(0) + 0x2C) == 0xFFFF_FFFF
    assert model.read(base(1) + 0x30) == 0x7F

    data = upstream(0)
    dn0, _, _ = model.accept_word(data, True)
    assert dn0 == data ^ keystream(0, 0x00_FFFF_FFFF, 0) ^ keystream(1, 0x7F_FFFF_FFFF, 0)
    assert model.read(base(0) + 0x30) == 0x01
    assert model.read(base(0) + 0x2C) == 0x0000_0000

    # Frame numbers wrap at 2^39
    assert model.read(base(1) + 0x30) == 0x00
    assert model.read(base(1) + 0x2C) == 0x0000_0000


def test_revision():
    for units in (1, 2, 3):
        model = HrcModel(round_units=units)
        assert model.read(0x0000) == 0x4852_4300 + units
        assert model.read(0x0014) == 4
    model.core_reset()
    assert model.read(0x0014) == 4


def test_new_registers_ignore_writes():
    model = configured_model()
    enable(model, 1)
    send_frame(model, LENGTH)

    assert model.write(0x0014, 0xFFFF_FFFF)
    assert model.read(0x0014) == 4
    for s in range(3):
        assert model.write(base(s) + 0x2C, 0xFFFF_FFFF)
        assert model.write(base(s) + 0x30, 0xFFFF_FFFF)
    assert next_frame(model, 0) == INITIAL_FRAME
    assert next_frame(model, 1) == INITIAL_FRAME + 1

    # No refusal flag, and the initial frame number is untouched
    assert model.read(0x0010) == 0
    for s in range(3):
        assert model.read(base(s) + 0x28) & 0x10 == 0
        assert model.read(base(s) + 0x1C) == INITIAL_FRAME
        assert model.read(base(s) + 0x20) == 0


def test_unmapped_beside_new_registers():
    model = configured_model()
    for s in range(3):
        assert model.write(base(s) + 0x20, 0x2A)
    enable(model, 0)
    send_frame(model, LENGTH)
    addresses = [0x0015, 0x0016, 0x0017, 0x0018, 0x001C, 0x00FC, 0x01C0, 0x01EC, 0x01F0]
    for s in range(3):
        addresses += [base(s) + offset for offset in (0x2D, 0x2E, 0x2F, 0x31, 0x34, 0x38, 0x3C)]
    for address in addresses:
        assert model.write(address, 0xFFFF_FFFF)
        assert model.read(address) == 0, hex(address)
    assert next_frame(model, 0) == (0x2A << 32) + INITIAL_FRAME + 1
    assert model.read(0x0010) == 0


# ----------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------

if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
