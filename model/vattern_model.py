#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

# CONSTANTS
TAPS = 5
LANES = 4
SLOTS = 3
CHANNELS = LANES * SLOTS
LATENCY = 18                # west input register to east output register
BUNCHES = 3564
BUFFER_DEPTH = 512          # latency buffer, crossings
DERANDOMIZER_DEPTH = 16
FRAME_CYCLES = 4
L0_LATENCY_MIN = 6
L0_LATENCY_MAX = 517
GAIN_SCALE_RESET = 64       # 1.0 with 6 fractional bits

TARGET_TAPS_A = 0
TARGET_TAPS_B = 1
TARGET_COEFFICIENTS = 2
TARGET_LANE_REGISTERS = 3

MASK64 = (1 << 64) - 1


# ARITHMETIC
def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sram_address(slot, gain, phase_bin):
    return (slot << 6) | (gain << 5) | (phase_bin & 31)


class Coefficients:
    def __init__(self):
        self.words = {}
        self.phase_bin = [[0] * SLOTS for _ in range(LANES)]
        self.gain_scale = [[[GAIN_SCALE_RESET, GAIN_SCALE_RESET] for _ in range(SLOTS)] for _ in range(LANES)]

    def write(self, lane, target, address, data):
        if target != TARGET_LANE_REGISTERS:
            self.words[(lane, target, address)] = data & MASK64
        elif address < SLOTS:
            self.phase_bin[lane][address] = data & 31
        elif 4 <= address < 10:
            slot, gain = divmod(address - 4, 2)
            self.gain_scale[lane][slot][gain] = data & 0xFFF

    def read(self, lane, target, address):
        if target != TARGET_LANE_REGISTERS:
            return self.words[(lane, target, address)]
        if address < SLOTS:
            return self.phase_bin[lane][address]
        if 4 <= address < 10:
            slot, gain = divmod(address - 4, 2)
            return self.gain_scale[lane][slot][gain]
        return 0

    def reset_lane_registers(self):
        self.phase_bin = [[0] * SLOTS for _ in range(LANES)]
        self.gain_scale = [[[GAIN_SCALE_RESET, GAIN_SCALE_RESET] for _ in range(SLOTS)] for _ in range(LANES)]

    def address_of(self, lane, slot, gain):
        return sram_address(slot, gain, self.phase_bin[lane][slot])

    def taps(self, lane, address, taps=TAPS):
        word = (self.words[(lane, TARGET_TAPS_B, address)] << 64) | self.words[(lane, TARGET_TAPS_A, address)]
        return [signed(word >> (14 * k), 14) for k in range(taps)]

    def pedestal_and_unfolding(self, lane, address):
        word = self.words[(lane, TARGET_COEFFICIENTS, address)]
        return word & 0xFFF, signed(word >> 16, 16), signed(word >> 32, 16)


class Channel:
    def __init__(self, taps=TAPS):
        self.history = [0] * taps
        self.energy_1 = 0
        self.energy_2 = 0

    def clear(self):
        self.history = [0] * len(self.history)
        self.energy_1 = 0
        self.energy_2 = 0

    def step(self, sample, pedestal, gain_scale, taps, a1, a2):
        difference = sample - pedestal
        scaled = saturate((difference * gain_scale + 32) >> 6, 18)
        self.history = [scaled] + self.history[:-1]
        fir = saturate((sum(h * x for h, x in zip(taps, self.history)) + 2048) >> 12, 20)
        unfolded = saturate(fir - ((a1 * self.energy_1 + a2 * self.energy_2 + 8192) >> 14), 16)
        self.energy_2 = self.energy_1
        self.energy_1 = unfolded
        return unfolded


class Datapath:
    def __init__(self, coefficients, taps=TAPS):
        self.coefficients = coefficients
        self.taps = taps
        self.channels = [Channel(taps) for _ in range(CHANNELS)]
        self.run_crossings = 0

    def crossing(self, samples, gains, run):
        """Energies and valid bit of one crossing with its run bit."""
        if not run:
            for channel in self.channels:
                channel.clear()
            self.run_crossings = 0
            return [0] * CHANNELS, False
        energies = []
        for c in range(CHANNELS):
            lane, slot = divmod(c, SLOTS)
            address = self.coefficients.address_of(lane, slot, gains[c])
            pedestal, a1, a2 = self.coefficients.pedestal_and_unfolding(lane, address)
            taps = self.coefficients.taps(lane, address, self.taps)
            gain_scale = self.coefficients.gain_scale[lane][slot][gains[c]]
            energies.append(self.channels[c].step(samples[c], pedestal, gain_scale, taps, a1, a2))
        self.run_crossings += 1
        return energies, self.run_crossings >= self.taps


# FRAMING
def energy_words(energies):
    """Word j carries channels j, 3+j, 6+j and 9+j."""
    return [sum((energies[SLOTS * lane + slot] & 0xFFFF) << (16 * lane) for lane in range(LANES))
            for slot in range(SLOTS)]


def output_edge(capture_edge, slot):
    """Edge that loads word `slot` into the east output register, from the capture edge of channel 0."""
    return capture_edge + slot + LATENCY


def header_word(drop, overwritten, invalid, event, bunch, address):
    return ((drop << 63) | (overwritten << 62) | (invalid << 61)
            | ((event & 0xFFFFFF) << 24) | ((bunch & 0xFFF) << 12) | (address & 0x1FF))


class Readout:
    """Frames for regular strobes and a reader that is always ready."""

    def __init__(self, latency):
        self.latency = latency
        self.bunch = None
        self.event = 0
        self.busy_until = []
        self.frames = []
        self.drops = []

    def crossing(self, index, l0a, bcr, ecr, valid_of, words_of):
        self.bunch = 0 if bcr else (None if self.bunch is None else (self.bunch + 1) % BUNCHES)
        if ecr:
            self.event = 0
        if not l0a:
            return
        event = self.event
        self.event = (self.event + 1) & 0xFFFFFF

        # Derandomizer with 4-cycle frames
        edge = 3 * index
        self.busy_until = [end for end in self.busy_until if end > edge]
        if len(self.busy_until) >= DERANDOMIZER_DEPTH:
            self.drops.append(edge)
            return
        start = max([edge + 4] + self.busy_until)
        self.busy_until.append(start + FRAME_CYCLES)

        target = index - self.latency
        invalid = 0 if target >= 0 and valid_of(target) else 1
        words = words_of(target) if target >= 0 else [0, 0, 0]
        self.frames.append([start, invalid, event, self.bunch or 0, words])

    def finish(self):
        """Headers and words. The drop flag goes to the first header loaded after a drop."""
        flagged = set()
        for drop in self.drops:
            later = [n for n, frame in enumerate(self.frames) if frame[0] > drop]
            if later:
                flagged.add(later[0])
        return [[header_word(int(n in flagged), 0, invalid, event, bunch, 0)] + words
                for n, (_, invalid, event, bunch, words) in enumerate(self.frames)]


# WORKLOAD VECTORS
def random_coefficients(rng, taps):
    coefficients = Coefficients()
    for lane in range(LANES):
        for slot in range(SLOTS):
            coefficients.phase_bin[lane][slot] = rng.randrange(32)

    for lane in range(LANES):
        for slot in range(SLOTS):
            for gain in range(2):
                address = coefficients.address_of(lane, slot, gain)
                profile = rng.random()
                if profile < 0.06:
                    # Saturates every stage: huge gain scale and equal taps of one sign
                    gain_scale = rng.randrange(2048, 4096)
                    tap = 8191 if rng.random() < 0.5 else -8192
                    tap_values = [tap] * taps
                    a1 = rng.choice([32767, -32768])
                    a2 = rng.choice([32767, -32768])
                else:
                    gain_scale = rng.randrange(40, 100) if gain == 0 else rng.randrange(150, 400)
                    tap_values = [4096 + rng.randrange(-600, 600), -2500 + rng.randrange(-600, 600)]
                    tap_values += [rng.randrange(-1200, 1200) for _ in range(taps - 2)]
                    a1 = rng.randrange(-6500, 6500)
                    a2 = rng.randrange(-3000, 3000)
                pedestal = rng.randrange(0, 600)
                taps_word = sum((t & 0x3FFF) << (14 * k) for k, t in enumerate(tap_values))
                # Bits above the last tap carry noise, which the lane must ignore
                unused = rng.getrandbits(128) & ~((1 << (14 * taps)) - 1)
                taps_word |= unused
                spare = rng.getrandbits(64) & 0xFFFF_0000_0000_F000
                coefficient_word = pedestal | ((a1 & 0xFFFF) << 16) | ((a2 & 0xFFFF) << 32) | spare
                coefficients.write(lane, TARGET_TAPS_A, address, taps_word & MASK64)
                coefficients.write(lane, TARGET_TAPS_B, address, taps_word >> 64)
                coefficients.write(lane, TARGET_COEFFICIENTS, address, coefficient_word)
                coefficients.gain_scale[lane][slot][gain] = gain_scale
    return coefficients


def workload(seed, crossings, warm_up, taps):
    rng = random.Random(seed)
    coefficients = random_coefficients(rng, taps)
    latency = rng.randint(L0_LATENCY_MIN, L0_LATENCY_MAX)
    first_accept = warm_up + taps + latency + 4

    stimulus = []
    for index in range(crossings):
        if index < warm_up:
            # Samples equal to the pedestal give x = 0, so the run may start anywhere in here
            gains = [0] * CHANNELS
            samples = []
            for c in range(CHANNELS):
                lane, slot = divmod(c, SLOTS)
                address = coefficients.address_of(lane, slot, 0)
                samples.append(coefficients.pedestal_and_unfolding(lane, address)[0])
        else:
            gains = [rng.getrandbits(1) for _ in range(CHANNELS)]
            samples = [rng.randrange(4096) for _ in range(CHANNELS)]
        l0a = index >= first_accept and rng.random() < 0.1
        bcr = index == 0
        ecr = index == 0 or (rng.random() < 0.04 if l0a else rng.random() < 0.005)
        stimulus.append((samples, gains, int(l0a), int(bcr), int(ecr)))

    datapath = Datapath(coefficients, taps)
    words = []
    valid = []
    for samples, gains, _, _, _ in stimulus:
        energies, is_valid = datapath.crossing(samples, gains, True)
        words.append(energy_words(energies))
        valid.append(is_valid)

    readout = Readout(latency)
    for index, (_, _, l0a, bcr, ecr) in enumerate(stimulus):
        readout.crossing(index, l0a, bcr, ecr, lambda t: valid[t], lambda t: words[t])
    if readout.drops:
        sys.exit("workload: accept rate too high, the model drops accepts")
    frames = readout.finish()
    return coefficients, latency, stimulus, words, frames


def write_vectors(directory, command, seed, crossings, warm_up, taps):
    coefficients, latency, stimulus, words, frames = workload(seed, crossings, warm_up, taps)
    directory.mkdir(parents=True, exist_ok=True)
    banner = f"// Generated by {command}, do not edit\n"

    coefficient_lines = []
    for lane in range(LANES):
        for slot in range(SLOTS):
            coefficient_lines.append((lane, TARGET_LANE_REGISTERS, slot, coefficients.phase_bin[lane][slot]))
            for gain in range(2):
                coefficient_lines.append((lane, TARGET_LANE_REGISTERS, 4 + 2 * slot + gain,
                                          coefficients.gain_scale[lane][slot][gain]))
    for (lane, target, address), data in sorted(coefficients.words.items()):
        coefficient_lines.append((lane, target, address, data))

    with open(directory / "workload_coefficients.hex", "w") as out:
        out.write(banner)
        for lane, target, address, data in coefficient_lines:
            out.write(f"{(lane << 74) | (target << 72) | (address << 64) | data:020x}\n")

    with open(directory / "workload_stimulus.hex", "w") as out:
        out.write(banner)
        for samples, gains, l0a, bcr, ecr in stimulus:
            value = (ecr << 158) | (bcr << 157) | (l0a << 156)
            for c in range(CHANNELS):
                value |= gains[c] << (144 + c)
                value |= samples[c] << (12 * c)
            out.write(f"{value:040x}\n")

    with open(directory / "workload_energies.hex", "w") as out:
        out.write(banner)
        for word in words:
            out.write(f"{(word[2] << 128) | (word[1] << 64) | word[0]:048x}\n")

    with open(directory / "workload_frames.hex", "w") as out:
        out.write(banner)
        for header, word0, word1, word2 in frames:
            out.write(f"{(word2 << 192) | (word1 << 128) | (word0 << 64) | header:064x}\n")

    with open(directory / "workload_settings.hex", "w") as out:
        out.write(banner)
        for value in (taps, len(coefficient_lines), crossings, warm_up, latency, len(frames)):
            out.write(f"{value:08x}\n")
    print(f"workload: {crossings} crossings, {len(coefficient_lines)} coefficient words, "
          f"L0_LATENCY {latency}, {len(frames)} frames, TAPS {taps}")


def main():
    parser = argparse.ArgumentParser(description="Vattern-DSP reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("workload", help="write the workload vectors for the testbench")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--crossings", type=int, default=1500)
    vectors.add_argument("--warm-up", type=int, default=24)
    vectors.add_argument("--taps", type=int, default=TAPS, choices=range(5, 10))
    vectors.add_argument("--out", type=Path, default=Path("tests/cases"))
    arguments = parser.parse_args()

    command = ("python3 model/vattern_model.py workload"
               f" --seed {arguments.seed} --crossings {arguments.crossings}"
               f" --warm-up {arguments.warm_up} --taps {arguments.taps}")
    write_vectors(arguments.out, command, arguments.seed, arguments.crossings, arguments.warm_up, arguments.taps)


if __name__ == "__main__":
    main()
