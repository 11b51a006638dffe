# ============================================================================
# arrival_jitter.py
# Probe: the arrival jitter that a stream tolerates, on the behavioural model
# ============================================================================
# For each packet time of the interface specification, section 2.3, stream 0
# with C = 1 or 8 channels runs at the reset LOOP_CTRL with a ratio R about
# 300 ppm below or above 1.0, and its packets arrive at the two ends of a
# spread of +-j samples, in four modes:
#
#   start early: the stream is loaded with R (a reseat keeps R, chip
#     specification, section 7.1) and started by a packet late by j. Packet
#     k, the first whose early arrival (mean - j) lies at least 2.5 samples
#     after the start, so that the window rule applies to it, arrives early
#     by j; the packets between arrive just ahead of it, each no later than
#     its mean + j, so that none commits in the start's frame and none is
#     measured by the loop before packet k's header.
#   start late: started by a packet early by j, every later packet late by j.
#   settled early: the stream is loaded locked, its position set so that the
#     first packet measures an error of +0.5 samples (the position half a
#     sample behind), as a loop settled on packets late by j; three more
#     follow late by j, the rest arrive early by j.
#   settled late: the same with an error of -0.5 samples, settled on packets
#     early by j, then late by j.
#
# A packet's arrival is the time of its first byte. The means follow from the
# first packet's placed arrival, so its deviation is exactly +-j. The case
# generator's placement rules (one arrival bin for each commit, windows clear
# of frame starts) can only make a later packet later, and every case reports
# its packets' deviations as placed: a drop counts against a figure only
# where every packet of its case lies within +-j. Those rules also keep
# headers and commits off the cycles next to a frame start, so the phases
# where a figure is closest to its limit are not all reached: a figure that
# shows no drop here can still fail, and one that shows drops fails.
# The first arrival is stepped over two frames: 48 steps for the start
# modes and 12 for the settled modes.
#
# Each case counts the packets that the window rule drops (rule 6 in the
# model's log), the restarts, and the largest amount by which the read
# position m passes newest at a frame start while the stream runs unmuted
# (above 0, a window sample is missing). A case whose outcome rests on the
# chip's unknown cycles (the model's check of an event next to a frame start
# or of a commit on an arrival-bin edge) is counted as undecided, and a write
# into samples that the engine reads as a fault, never as a pass. A commit in
# the frame of a pending reseat follows the chip specification, section 7,
# which the model leaves to the generator to avoid.
#
# Run from the repository root: python3 runs/probes/arrival_jitter.py [rows]
# It reads only model/; it is outside the build and CI.

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import asrc_model as model                       # noqa: E402
import gen_cases as cases                        # noqa: E402
from asrc_model import signed                    # noqa: E402

US = cases.US
SAMPLE = 256 * model.Timing().bit_period         # one sample time at 48 kHz, in ps
RATIO_LOW = 0x3FFB241B                           # about 300 ppm below 1.0
RATIO_HIGH = 2 * model.RATIO_ONE - RATIO_LOW     # as far above
PHASES = 48                                      # start arrivals over two frames
SETTLED_PHASES = 12                              # first arrivals of a settled stream
AFTER = 3                                        # packets after packet k
SETTLE = 2.5                                     # samples from the start to packet k

# packet time: N, D, figures tried
ROWS = {
    "125us": (6, 32, (12.0, 13.0, 13.5)),
    "250us": (12, 38, (11.0, 11.5, 12.0)),
    "333us": (16, 40, (10.0, 10.5, 11.0)),
    "1ms": (48, 56, (2.0, 2.5, 3.0)),
}


def run_start(samples, set_point, channels, jitter, side, ratio, phase):
    k = 1
    while k * samples - 2 * jitter < SETTLE:
        k += 1
    count = k + 1 + AFTER
    plan = cases.Plan("jitter", "probe", limit=(count + 6) * samples * SAMPLE + 2000 * US)
    cases.start_run(plan)
    plan.fix_frames()
    sender = cases.Sender(0, channels=channels, samples=samples, set_point=set_point, first=0x1000, sequence=10)
    cases.configure(plan, 1 * US, {0: sender})
    plan.spi_write(0, model.LOOP_STATE + 0, [ratio])
    enable = plan.spi_write(0, model.STREAM_ENABLE, [1])

    start = plan.packet(enable.windows[0][1] + 10 * US + phase * 2 * SAMPLE // PHASES, sender.data(),
                        note="start")
    sign = 1 if side == "early" else -1
    mean0 = start.time - int(sign * jitter * SAMPLE)
    duration = (13 + 3 * channels * samples + 2) * plan.timing.packet_period

    def mean(index):
        return mean0 + index * samples * SAMPLE

    deviations = [sign * jitter]
    for index in range(1, count):
        if side == "late":
            aim = mean(index) + int(jitter * SAMPLE)
        elif index < k:
            aim = min(mean(index) + int(jitter * SAMPLE), mean(k) - int(jitter * SAMPLE) - (k - index) * duration)
        else:
            aim = mean(index) - int(jitter * SAMPLE)
        packet = plan.packet(aim, sender.data(), note=f"packet {index}")
        deviations.append((packet.time - mean(index)) / SAMPLE)
    frame = plan.first_frame_after(plan.writer_free)
    plan.finish(frame + 4)

    result = observe(plan)
    if result is None or result == "fault":
        return result
    headers, drops, starts, passed = result
    if len(headers) != count or " rule 2 " not in headers[0]:
        raise model.ModelError(f"{len(headers)} headers for {count} packets, or no start")
    return drops, starts - 1, passed, deviations


def observe(plan):
    # runs the model with the probe's hooks; None where a case is not decided
    chip = model.Chip(plan.timing, plan.commands, plan.coefficient_images
                      or cases.prototype.bank_images(cases.PROTOTYPE_WORDS), plan.ring_images)
    passes = []
    original = chip.frame_start

    def frame_start(boundary, low, high):
        original(boundary, low, high)
        stream = chip.streams[0]
        if 0 in chip.current_frame.processed and not stream.muted and not stream.reseat_pending:
            passes.append(signed((stream.current >> 32) - stream.newest, 32))

    chip.frame_start = frame_start

    # Commits after the start's in the frame of its reseat: the model stops
    # at them as a case that the generator avoids; the chip specification,
    # section 7, gives the rule: the reseat stands until the loop takes it,
    # and the later commit gives it its T1.
    commit = chip.packet_end

    def packet_end(time, payload):
        stream = chip.streams[0]
        held = stream.pending is not None and stream.pending[2]
        commit(time, payload)
        if held and stream.pending is not None and not stream.pending[2]:
            stream.pending = (stream.pending[0], stream.pending[1], True)
            stream.reseat_replaced = False

    chip.packet_end = packet_end
    try:
        chip.run()
    except model.ModelError as error:
        # A case whose outcome rests on the chip's unknown cycles (an event
        # next to a frame start, a commit on an arrival-bin edge) is not
        # decided. A write into samples that the engine reads is a fault.
        lines = str(error).splitlines()
        if any("hits samples the engine reads" in line for line in lines):
            return "fault"
        if all("ambiguous" in line or " cycles of the frame start" in line for line in lines):
            return None
        raise
    headers = [line for line in chip.log if "header stream 0" in line]
    drops = sum(1 for line in headers if " rule 6 " in line)
    restarts = sum(1 for line in headers if " rule 2 " in line)
    return headers, drops, restarts, max(passes)


def run_settled(samples, set_point, channels, jitter, side, ratio, phase):
    # A stream loaded locked, its position set so that the first packet
    # measures an error of half a sample against the side under test (the
    # position half a sample behind for the early side, ahead for the late
    # side): a loop settled on packets that arrive late by j (early side) or
    # early by j (late side).
    # Three more packets keep that deviation, then the rest arrive at the
    # other end of the spread.
    count = 4 + 1 + AFTER
    plan = cases.Plan("jitter", "probe", limit=(count + 6) * samples * SAMPLE + 2000 * US)
    cases.start_run(plan)
    plan.fix_frames()
    sender = cases.Sender(0, channels=channels, samples=samples, set_point=set_point, first=0x1000, sequence=10)
    cases.configure(plan, 1 * US, {0: sender})
    load = plan.spi_write(0, model.LOOP_STATE + 0, [0] * 5)
    enable = plan.spi_write(0, model.STREAM_ENABLE, [1], late=True)
    first_frame = plan.first_frame_after(enable.windows[0][1])
    first = plan.packet(enable.windows[0][1] + 10 * US + phase * 2 * SAMPLE // PHASES,
                        bytes(sender.length), note="first")
    error = (1 << 31) if side == "early" else -(1 << 31)
    offset = cases.measurement_offset(first, first_frame, ratio, error)
    position = cases.locked_position(sender, offset)
    newest = cases.wrap(sender.next_index - 1, 32)
    load.words = [ratio, position >> 32, cases.wrap(position, 32), newest, cases.STATE_LOCKED]
    first.data = sender.data()
    plan.ring_images = cases.history_images(plan, {0: newest})

    settled = jitter if side == "early" else -jitter
    mean0 = first.time - int(settled * SAMPLE)
    deviations = [settled]
    for index in range(1, count):
        deviation = settled if index < 4 else -settled
        packet = plan.packet(mean0 + index * samples * SAMPLE + int(deviation * SAMPLE), sender.data(),
                             note=f"packet {index}")
        deviations.append((packet.time - mean0 - index * samples * SAMPLE) / SAMPLE)
    plan.finish(plan.first_frame_after(plan.writer_free) + 4)
    result = observe(plan)
    if result is None or result == "fault":
        return result
    headers, drops, restarts, passed = result
    if len(headers) != count:
        raise model.ModelError(f"{len(headers)} headers for {count} packets")
    return drops, restarts, passed, deviations


MODES = {
    "start early": (run_start, "early", PHASES),
    "start late": (run_start, "late", PHASES),
    "settled early": (run_settled, "early", SETTLED_PHASES),
    "settled late": (run_settled, "late", SETTLED_PHASES),
}


def main(selected):
    for name, (samples, set_point, figures) in ROWS.items():
        if selected and name not in selected:
            continue
        for channels in (1, 8):
            for jitter in figures:
                for mode, (runner, side, phases) in MODES.items():
                    for label, ratio in (("R low", RATIO_LOW), ("R high", RATIO_HIGH)):
                        inside = outside = undecided = faults = restarts = 0
                        worst = None
                        spread = None
                        for phase in range(0, PHASES, PHASES // phases):
                            result = runner(samples, set_point, channels, jitter, side, ratio, phase)
                            if result is None:
                                undecided += 1
                                continue
                            if result == "fault":
                                faults += 1
                                continue
                            drops, again, passed, deviations = result
                            within = max(abs(value) for value in deviations) <= jitter + 1e-9
                            if drops and within:
                                inside += 1
                                width = max(deviations) - min(deviations)
                                spread = width if spread is None else min(spread, width)
                            elif drops:
                                outside += 1
                            restarts += again
                            worst = passed if worst is None else max(worst, passed)
                        narrowest = "" if spread is None else f", narrowest spread with a drop {spread:.3f}"
                        print(f"{name:5s} N {samples:2d} D {set_point:2d} C {channels} +-{jitter:5.2f} "
                              f"{mode:13s} {label:6s}: {phases} cases, drops in {inside:2d} inside the "
                              f"figure, {outside:2d} outside, {faults} faults, {undecided:2d} undecided, "
                              f"{restarts:2d} restarts, m - newest at most {worst:+d}{narrowest}", flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
