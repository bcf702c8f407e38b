#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import pae_model as model

WIDTH = 14


def run_update(port, results):
    port.refused = False
    block = port.block
    for channel, (theta, exponent, zero) in enumerate(results):
        value = None if zero else exponent
        held = value is None or value < block.registers[model.FLOOR]
        block.phase[channel] = theta
        block.mag[channel] = model.mag_value(value, held)
        block.held[channel] = held
        if held:
            continue
        block.corr[channel] = model.loop_step(block.corr[channel], theta, block.shift)
        block._set_coefficients(channel)
    lo_phase = block.lo_phase()
    port.lo_commands.append(lo_phase)
    port.updates += 1
    return block.held_mask, lo_phase


def run_apply(port):
    port.refused = False
    lo_phase = port.block.apply()
    port.lo_commands.append(lo_phase)
    port.updates += 1
    return port.block.held_mask, lo_phase


def main():
    rng = random.Random(7)
    port = model.CommandPort(WIDTH)
    words = []

    def read_all():
        words.extend(port.read(address) for address in range(64))

    def writes(pairs):
        words.append(len(pairs))
        for address, value in pairs:
            port.write(address, value)
            words.append(address << 16 | value)

    def results():
        words.extend(model.to_unsigned(theta, 16) | exponent << 16 | int(zero) << 32
                     for theta, exponent, zero in chosen)

    def outcome(mask, lo_phase):
        words.append(mask)
        words.append(lo_phase)
        block = port.block
        for channel in range(16):
            words.append(model.to_unsigned(block.cos[channel], WIDTH) << 16
                         | model.to_unsigned(block.sin[channel], WIDTH))
        read_all()

    # reset values, then writes of every kind
    read_all()
    pairs = [(model.CONFIG, 0xFFFF), (model.SETTLE, 0x1234), (model.FLOOR, 0x00FF),
             (model.HYST, 0xFFFF), (model.NCO_STEP, 0xBEEF), (model.STATE, 0x1234),
             (0x06, 0x5555), (0x0F, 0xFFFF), (model.PHASE_BASE + 3, 0x1111),
             (model.MAG_BASE + 5, 0x2222)]
    pairs += [(model.CORR_BASE + k, rng.randrange(65536)) for k in range(16)]
    writes(pairs)
    read_all()

    # update with held channels
    writes([(model.CONFIG, 0x0002), (model.SETTLE, 20), (model.FLOOR, 16),
            (model.HYST, 0x0400)])
    chosen = []
    for channel in range(16):
        zero = channel in (3, 9)
        exponent = 0 if zero else rng.choice([5, 15, 16, 17, 30, 60])
        chosen.append((rng.randrange(-32768, 32768), exponent, zero))
    results()
    mask, lo_phase = run_update(port, chosen)
    # the trigger and apply sent while busy and the trigger at P + 6 are refused
    port.refused = True
    outcome(mask, lo_phase)

    # apply command with the opposite sense and corrections near the step boundaries
    corrections = [4096 + 1024, 4096 + 1025, -4096 - 1024, -4096 - 1025, 8192 * 3 + 100,
                   -8192 * 2 - 5000, 32767, -32768, 0, 1, -1, 12288, -12288, 20000, -20000,
                   4095]
    writes([(model.CONFIG, 0x0005), (model.HYST, 3000)]
           + [(model.CORR_BASE + k, model.to_unsigned(v, 16)) for k, v in enumerate(corrections)])
    run_apply(port)
    outcome(*run_apply(port))

    # second update, small angles, every channel but one above the floor
    writes([(model.FLOOR, 10), (model.HYST, 100)])
    chosen = []
    for channel in range(16):
        exponent = 4 if channel == 11 else rng.randrange(10, 70)
        chosen.append((rng.randrange(-6000, 6000), exponent, False))
    results()
    outcome(*run_update(port, chosen))

    Path(sys.argv[1]).write_text("".join("%016x\n" % word for word in words))


main()
