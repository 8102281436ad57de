#!/usr/bin/env python3
import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sbp_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PHASE_WORDS = 9
FILES = ("phases.hex", "commands.hex", "chain0.hex", "chain1.hex", "chain2.hex", "chain3.hex", "expect.hex")

CORE_PERIOD_NS = 0.941
SAMPLE_PERIOD_PS = 1136
SLOW_SAMPLE_PERIOD_PS = 5000
CORE_PERIOD_PS = 941
START_OF_PHASE = 0x80000000
RANDOM_OFFSET = 0xFFFFFFFF
CORE_RESET = 0x10

LOAD_SPACING = model.BURST_WORDS + model.PIPELINE_WORDS
FIELD = np.concatenate([model.GA128, model.GB128])


# scenes

class Reflector:
    def __init__(self, beam, lag, amplitude, doppler=0.0, phase=0.0, bursts=None):
        self.beam = beam
        self.lag = lag
        self.amplitude = amplitude
        self.doppler = doppler
        self.phase = phase
        self.bursts = bursts

    def gain(self, index):
        # slow time counts bursts to keep a doppler of f bins exactly in bin f
        if self.bursts is not None and index not in self.bursts:
            return 0.0
        return self.amplitude * np.exp(1j * (self.phase + 2 * np.pi * self.doppler * index / model.BINS))


def chain_stream(generator, words, markers, reflectors, noise, first_index=0, silent=()):
    # a silent marker carries no training field and takes no place in slow time
    signal = np.zeros(words * model.CHIPS_PER_WORD, dtype=np.complex128)
    fielded = [marker for marker in markers if marker not in silent]
    for position, marker in enumerate(fielded):
        for reflector in reflectors:
            gain = reflector.gain(first_index + position)
            if gain == 0:
                continue
            start = marker * model.CHIPS_PER_WORD + model.BEAM_CHIPS * reflector.beam + reflector.lag
            end = min(start + len(FIELD), len(signal))
            if end > start:
                signal[start:end] += gain * FIELD[: end - start]
    if noise:
        signal += noise * (generator.standard_normal(len(signal)) + 1j * generator.standard_normal(len(signal)))
    samples_i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    samples_q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    marker_bits = np.zeros(words, dtype=np.int64)
    marker_bits[list(markers)] = 1
    return model.ChainStream(marker_bits, samples_i, samples_q)


def schedule(count, first=model.EVENT_GUARD, loads=True, spacing=model.BURST_SPACING):
    markers = [first]
    for index in range(1, count):
        markers.append(markers[-1] + (LOAD_SPACING if loads and index == 1 else spacing))
    return markers


def schedule_with_cuts(count, cuts, first=model.EVENT_GUARD, loads=True):
    # cuts maps the index of a complete burst to the words by which it follows a silent marker that it drops
    markers = []
    silent = set()
    position = first
    for index in range(count):
        if index in cuts:
            silent.add(position)
            markers.append(position)
            position += cuts[index]
        markers.append(position)
        position += LOAD_SPACING if loads and index == 0 else model.BURST_SPACING
    return markers, silent


def words_for(marker_lists):
    return max(max(markers) for markers in marker_lists if markers) + model.BURST_WORDS


def band_end(marker, offset, beam):
    return marker + (model.BEAM_CHIPS * beam + model.WINDOW_START + offset + model.TAPS - 1) // model.CHIPS_PER_WORD


def reset_word(marker, offset, beam):
    # first word after the window of the beam at which a reset leaves every tap either written or untouched
    return band_end(marker, offset, beam) + model.RESET_UNKNOWN_WORDS + model.PIPELINE_WORDS + 1


def inside_word(marker, offset, beam):
    return band_end(marker, offset, beam) + model.PIPELINE_WORDS + 1


def group_word(offset, beam, group):
    # words from the marker to the word on which a group of four taps leaves the window
    last_chip = (model.BEAM_CHIPS * beam + model.WINDOW_START + offset + model.GROUP_TAPS * (group + 1) - 1)
    return last_chip // model.CHIPS_PER_WORD


def scene(generator, offset, static=(28, 18), moving=(14, 9)):
    reflectors = []
    for beam in range(model.BEAMS):
        lags = generator.choice(np.arange(offset, offset + model.TAPS), size=len(static) + len(moving),
                                replace=False)
        for amplitude, lag in zip(static, lags):
            reflectors.append(Reflector(beam, int(lag), amplitude, 0.0, generator.uniform(0, 2 * np.pi)))
        for amplitude, lag in zip(moving, lags[len(static):]):
            reflectors.append(Reflector(beam, int(lag), amplitude, generator.uniform(-7.5, 7.5),
                                        generator.uniform(0, 2 * np.pi)))
    return reflectors


def frame_phase(generator, marker_lists, scenes, noise, commands=(), beats=0, quiet=0, words=None, first_index=0,
                silent=None, **event):
    words = words or words_for(marker_lists)
    if np.isscalar(first_index):
        first_index = [first_index] * model.CHAINS
    silent = silent or [()] * model.CHAINS
    streams = [chain_stream(generator, words, markers, reflectors, noise, first, quiet_markers)
               for markers, reflectors, first, quiet_markers in zip(marker_lists, scenes, first_index, silent)]
    return model.Phase(commands, streams, beats, quiet, **event)


def idle_phase(commands=(), beats=0, quiet=0):
    return model.Phase(commands, None, beats, quiet)


FULL_REPORT = model.FULL_REPORT


# cases

def case_workload(generator):
    offset = 16
    scenes = [scene(generator, offset, static=(30, 20, 12), moving=(16, 11, 7)) for _ in range(model.CHAINS)]
    commands = model.write_packet(model.RANGE_OFFSET, offset, 4, 6) + model.start_packet()
    # one burst loads the backgrounds first, so that the measured frame runs back to back from its first burst
    phases = [frame_phase(generator, [[model.EVENT_GUARD]] * 4, scenes, 3.0, commands)]
    commands = model.stop_packet() + model.start_packet()
    phases.append(frame_phase(generator, [schedule(16, loads=False)] * 4, scenes, 3.0, commands, FULL_REPORT,
                              200, first_index=1))
    return phases


PLANTED_TAPS = ((0, 63, 17, 40), (0, 63, 28, 33), (0, 63, 39, 26), (0, 63, 50, 19))


def planted_tap(chain, beam):
    return PLANTED_TAPS[chain][(beam + chain) % 4]


def window_scenes(offset):
    scenes = []
    for chain in range(model.CHAINS):
        reflectors = [Reflector(beam, offset + planted_tap(chain, beam), 40, 1 + beam + (2 * chain) % 5, 0.3 * beam)
                      for beam in range(model.BEAMS)]
        if offset > 0:
            reflectors.append(Reflector(chain % 4, offset - 1, 30, -3.0))
        if offset + model.TAPS < model.BEAM_CHIPS:
            reflectors.append(Reflector((chain + 2) % 4, offset + model.TAPS, 30, 5.0))
        scenes.append(reflectors)
    return scenes


def window_cuts(offset, chain, beams):
    # two bursts in a row are dropped on the group of their planted reflector, and two more during the last
    # beam of the burst before, so that each kind of drop falls in both burst contexts
    first = 2 + 2 * chain
    cuts = {first + index: group_word(offset, beam, planted_tap(chain, beam) // model.GROUP_TAPS)
            for index, beam in enumerate(beams)}
    tail = group_word(offset, 3, planted_tap(chain, 3) // model.GROUP_TAPS) - model.BURST_SPACING
    cuts[10 + chain] = max(tail, 1)
    cuts[11 + chain] = max(tail, 1)
    return cuts


def cut_frame(generator, offset, beams, commands, beats, quiet):
    lists = []
    silent = []
    for chain in range(model.CHAINS):
        markers, dropped = schedule_with_cuts(16, window_cuts(offset, chain, beams[chain]))
        lists.append(markers)
        silent.append(dropped)
    return frame_phase(generator, lists, window_scenes(offset), 1.5, commands, beats, quiet, silent=silent)


def case_window_edges(generator):
    commands = model.write_packet(model.RANGE_OFFSET, 0) + model.start_packet()
    beams = [(chain % 3, (chain + 1) % 3) for chain in range(model.CHAINS)]
    phases = [cut_frame(generator, 0, beams, commands, 2000, 0)]
    commands = model.write_packet(model.RANGE_OFFSET, 192) + model.clear_packet()
    phases.append(idle_phase(commands, FULL_REPORT - 2000, 64))
    beams = [((chain + 2) % 3, chain % 3) for chain in range(model.CHAINS)]
    phases.append(cut_frame(generator, 192, beams, model.start_packet(), FULL_REPORT, 200))
    return phases


def case_window_lanes(generator):
    phases = []
    for offset in (1, 2, 3, 191):
        commands = (model.write_packet(model.RANGE_OFFSET, offset) + model.clear_packet()
                    + model.start_packet())
        phases.append(frame_phase(generator, [schedule(16)] * 4, window_scenes(offset), 1.5, commands,
                                  FULL_REPORT, 64))
    phases[-1].quiet = 200
    return phases


def phasor(beam, lag, doppler, bursts=None):
    # far above full scale, so that the converter clips I and Q to a square phasor
    return Reflector(beam, lag, 4000, doppler, 0.0, bursts)


def case_full_scale(generator):
    offset = 8
    later = set(range(1, 16))
    diagonal = np.sqrt(2)
    first = [
        [phasor(0, offset + 10, 1.0, later), phasor(2, offset + 30, 3.0, later)],
        [phasor(0, offset + 5, 5.0, later), phasor(2, offset + 45, 7.0, later)],
        [Reflector(1, offset + 20, 117 * diagonal, 0.0, 3 * np.pi / 4, {0}),
         Reflector(1, offset + 20, 4000 * diagonal, 0.0, -np.pi / 4, later)],
        [Reflector(1, offset + 33, 117 * diagonal, 0.0, -np.pi / 4, {0}),
         Reflector(1, offset + 33, 4000 * diagonal, 0.0, 3 * np.pi / 4, later),
         Reflector(3, offset + 50, 60, 2.0)],
    ]
    always = [
        [phasor(0, offset + 10, 1.0), phasor(2, offset + 30, 3.0)],
        [phasor(0, offset + 5, 5.0), phasor(2, offset + 45, 7.0)],
        [Reflector(1, offset + 20, 4000 * diagonal, 0.0, -np.pi / 4)],
        [Reflector(1, offset + 33, 4000 * diagonal, 0.0, 3 * np.pi / 4), Reflector(3, offset + 50, 60, 2.0)],
    ]
    commands = model.write_packet(model.RANGE_OFFSET, offset, 7, 4) + model.start_packet()
    phases = [frame_phase(generator, [schedule(16)] * 4, first, 0.5, commands, FULL_REPORT, 64)]
    commands = model.write_packet(model.MAGNITUDE_SHIFT, 3) + model.start_packet()
    phases.append(frame_phase(generator, [schedule(16, loads=False)] * 4, always, 0.5, commands,
                              FULL_REPORT, 200))
    return phases


def case_commands(generator):
    truncated = [model.header_word(model.WRITE, 2, model.RANGE_OFFSET), 0x10]
    overlong = model.packet(model.WRITE, model.MODE, [1, 0xF])
    overlong[0] = model.header_word(model.WRITE, 1, model.MODE)
    corrupted = model.write_packet(model.RANGE_OFFSET, 0x30)
    corrupted[1] ^= 0x1
    bad_headers = [
        0xA7FF0000,
        model.header_word(model.START, 1),
        model.header_word(model.STOP, 0, 1),
        model.header_word(model.WRITE, 1, 5),
        model.header_word(model.WRITE, 3, 3),
        0xA7200100,
    ]
    commands = (
        [0x00000000, 0x12345678, 0xDEADBEEF, bad_headers[0]]
        + model.write_packet(model.MAGNITUDE_SHIFT, 0xFFFFFFE4)
        + truncated
        + model.write_packet(model.CLUTTER_SHIFT, 2)
        + overlong
        + model.write_packet(model.CHAIN_ENABLE, 0xD)
        + corrupted
        + model.write_packet(model.RANGE_OFFSET, 0x21)
        + model.write_packet(model.RANGE_OFFSET, 193, 6)
        + model.packet(0x5)
        + bad_headers[1:]
        + model.clear_packet()
        + model.stop_packet()
        + model.start_packet()
    )
    offset = 0x21
    scenes = [scene(generator, offset) for _ in range(model.CHAINS)]
    markers = schedule(16)
    lists = [markers[:8], [], markers[:8], markers[:8]]
    phases = [frame_phase(generator, lists, scenes, 2.5, commands, words=words_for([markers[:8]]))]

    later = [marker - markers[8] + model.EVENT_GUARD for marker in markers[8:]]
    lists = [later, [], later, later]
    commands = (model.start_packet() + model.write_packet(model.MAGNITUDE_SHIFT, 6)
                + model.packet(model.STOP, 0, [1]))
    phases.append(frame_phase(generator, lists, scenes, 2.5, commands, 2000, first_index=8))
    phases.append(idle_phase(model.start_packet(), FULL_REPORT - 2000, 64))

    # the core reset lands with the third data word of this packet on the port
    partial = model.packet(model.WRITE, model.MODE, [1, 0x3, 0x40])
    phases.append(idle_phase(partial[:3]))
    commands = partial[3:] + model.write_packet(model.RANGE_OFFSET, 0x10) + model.start_packet()
    phases.append(frame_phase(generator, [schedule(16)] * 4, [scene(generator, 0x10) for _ in range(4)], 2.5,
                              commands, FULL_REPORT, 200, reset_mask=CORE_RESET, offset_ps=CORE_PERIOD_PS - 300))
    return phases


def case_quiet_chain(generator):
    offset = 24
    scenes = [scene(generator, offset) for _ in range(model.CHAINS)]
    full = schedule(16)
    commands = model.write_packet(model.RANGE_OFFSET, offset) + model.start_packet()
    phases = [frame_phase(generator, [full, full, full[:9], full], scenes, 2.5, commands, 0, 2000)]
    phases.append(idle_phase(model.stop_packet(), 0, 100))

    first = model.EVENT_GUARD
    chain1 = [first] + schedule(16, first + 140)
    chain3 = schedule(16)
    inside = inside_word(chain3[5], offset, 2)
    chain3 = chain3[:6] + [inside + model.BURST_SPACING * k for k in range(11)]
    chain2 = [first + 300, first + 1500]
    commands = model.write_packet(model.CHAIN_ENABLE, 0xB) + model.clear_packet() + model.start_packet()
    phases.append(frame_phase(generator, [full, chain1, chain2, chain3], scenes, 2.5, commands,
                              FULL_REPORT, 200))
    return phases


def case_continuous(generator):
    offset = 40
    scenes = [scene(generator, offset, static=(24,), moving=(16, 12, 8)) for _ in range(model.CHAINS)]
    commands = (model.write_packet(model.MODE, 1) + model.write_packet(model.RANGE_OFFSET, offset, 1)
                + model.start_packet() + model.write_packet(model.MAGNITUDE_SHIFT, 7) + model.clear_packet())
    phases = [frame_phase(generator, [schedule(16)] * 4, scenes, 2.5, commands, FULL_REPORT, 64)]
    phases.append(frame_phase(generator, [schedule(16)] * 4, scenes, 2.5, (), 100, first_index=16))
    phases.append(idle_phase(model.stop_packet() + model.start_packet(), FULL_REPORT - 100, 64))
    phases.append(frame_phase(generator, [schedule(16, loads=False)] * 4, scenes, 2.5, (), 0, 2000,
                              first_index=32))
    return phases


def case_reset_core(generator):
    offset = 12
    scenes = [scene(generator, offset) for _ in range(model.CHAINS)]
    commands = model.write_packet(model.RANGE_OFFSET, offset, 2, 6) + model.start_packet()
    phases = [frame_phase(generator, [schedule(16)] * 4, scenes, 2.5, commands, 500)]

    partial = model.packet(model.WRITE, model.MODE, [1, 0x7, 0x40])
    commands = model.write_packet(model.RANGE_OFFSET, 40) + model.start_packet() + partial[:3]
    phases.append(frame_phase(generator, [schedule(6)] * 4, scenes, 2.5, commands,
                              reset_mask=CORE_RESET, offset_ps=CORE_PERIOD_PS - 300))

    markers = schedule(3, loads=False)
    trigger = reset_word(markers[2], 40, 1)
    lists = [markers + [trigger]] + [markers] * 3
    phases.append(frame_phase(generator, lists, scenes, 2.5, (), 0, 100, trigger + 200,
                              reset_mask=CORE_RESET, trigger=(0, trigger), offset_ps=RANDOM_OFFSET))

    commands = partial[3:] + model.write_packet(model.CHAIN_ENABLE, 0x7) + model.start_packet()
    phases.append(frame_phase(generator, [schedule(3)] * 4, scenes, 2.5, commands,
                              reset_mask=CORE_RESET, offset_ps=0))
    phases.append(frame_phase(generator, [[model.EVENT_GUARD]] * 4, scenes, 2.5,
                              model.write_packet(model.MAGNITUDE_SHIFT, 2),
                              reset_mask=CORE_RESET, offset_ps=RANDOM_OFFSET))
    phases.append(frame_phase(generator, [schedule(16)] * 4, scenes, 2.5, model.start_packet(), FULL_REPORT,
                              2000))
    return phases


def case_reset_sample(generator):
    offset = 0
    scenes = [scene(generator, offset) for _ in range(model.CHAINS)]
    phases = []
    steps = 8
    for step in range(steps):
        chain = step % model.CHAINS
        last = step == steps - 1
        lists = []
        for index in range(model.CHAINS):
            # the last step has one burst a chain, because every early marker phase completes one
            markers = schedule(1 if last else 2, loads=step == 0)
            if index == chain and step == 0:
                # the reset falls in the window of beam 1 of the first burst, which is loading
                trigger = markers[0] + 135
                markers = [markers[0], trigger] + schedule(2, trigger + model.EVENT_GUARD)
            elif index == chain:
                trigger = reset_word(markers[-1], offset, step % 3)
                markers = markers + [trigger, trigger + model.EVENT_GUARD]
            lists.append(markers)
        commands = model.write_packet(model.CLUTTER_SHIFT, 2) + model.start_packet() if step == 0 else ()
        # the second round runs the sample clocks slow, so that the core often finds a FIFO empty, and
        # holds its resets for four sample periods
        slow = step >= model.CHAINS
        period = SLOW_SAMPLE_PERIOD_PS if slow else SAMPLE_PERIOD_PS
        length = 4 * period if slow else 20000 if step == 2 else 0
        phases.append(frame_phase(generator, lists, scenes, 2.5, commands, FULL_REPORT if last else 0,
                                  200 if last else 0, first_index=2 * step, reset_mask=1 << chain,
                                  trigger=(chain, trigger), length_ps=length, offset_ps=step * period // steps,
                                  sample_period_ps=period if slow else 0))
        # placed so that the drops of every chain fall in both burst contexts, which build() checks
        phases += [early_marker_phase(generator, scenes, index) for index in {0: (0, 1), 2: (2, 3)}.get(step, ())]
    return phases


def early_marker_phase(generator, scenes, chain):
    # the marker is still in the correlator at the reset, so its burst must be dropped and counted. a burst
    # wrongly kept would have written two beams by the next marker, which must then start a burst of its own
    marker = model.EVENT_GUARD
    trigger = marker + model.TRIGGER_GUARD + chain % 3
    lists = [[marker, trigger, marker + 200] if index == chain else [] for index in range(model.CHAINS)]
    silent = [{marker, trigger} if index == chain else set() for index in range(model.CHAINS)]
    return frame_phase(generator, lists, scenes, 2.5, words=trigger + 2 * model.BURST_WORDS, silent=silent,
                       reset_mask=1 << chain, trigger=(chain, trigger),
                       offset_ps=(2 * chain + 1) * SAMPLE_PERIOD_PS // 16)


def case_reset_all(generator):
    offset = 4
    scenes = [scene(generator, offset) for _ in range(model.CHAINS)]
    phases = []
    steps = 8
    for step in range(steps):
        markers = schedule(2)
        trigger = reset_word(markers[1], offset, step % 3)
        lists = [markers + [trigger]] + [markers] * 3
        commands = model.write_packet(model.RANGE_OFFSET, offset) + model.start_packet()
        if step % 3 == 1:
            commands += model.packet(model.WRITE, model.MODE, [1, 0x3])[:2]
        phases.append(frame_phase(generator, lists, scenes, 2.5, commands, words=trigger + 200,
                                  reset_mask=0x1F, trigger=(0, trigger), offset_ps=step * SAMPLE_PERIOD_PS // steps))

    idle = [model.EVENT_GUARD, model.EVENT_GUARD + 300]
    phases.append(frame_phase(generator, [idle] + [idle[:1]] * 3, scenes, 2.5, words=600,
                              reset_mask=0x1F, trigger=(0, idle[1]), offset_ps=RANDOM_OFFSET))

    commands = model.start_packet()
    phases.append(frame_phase(generator, [schedule(16)] * 4, scenes, 2.5, commands, 300))
    trigger = 100
    phases.append(frame_phase(generator, [[trigger]] + [[]] * 3, scenes, 2.5, words=trigger + 200,
                              reset_mask=0x1F, trigger=(0, trigger), offset_ps=RANDOM_OFFSET))

    commands = model.write_packet(model.MAGNITUDE_SHIFT, 4) + model.start_packet()
    phases.append(frame_phase(generator, [schedule(16)] * 4, scenes, 2.5, commands, FULL_REPORT, 200))
    return phases


def case_reload(generator):
    offset = 20
    scenes = [scene(generator, offset) for _ in range(model.CHAINS)]

    # core reset in IDLE on a marker of chain 0, which the sample side must discard
    trigger = 100
    phases = [frame_phase(generator, [[trigger]] + [[]] * 3, scenes, 2.5, words=trigger + 200,
                          reset_mask=CORE_RESET, trigger=(0, trigger), offset_ps=RANDOM_OFFSET)]

    # one burst a chain before the STOP, so that every first burst of the next frame takes the other context
    commands = model.write_packet(model.RANGE_OFFSET, offset) + model.start_packet()
    phases.append(frame_phase(generator, [[model.EVENT_GUARD]] * 4, scenes, 2.5, commands))

    # the first burst of chain 0 is dropped after its beam 0 has loaded, so the burst that drops it loads again
    first = model.EVENT_GUARD
    chain0 = [first] + schedule(16, first + 100)
    commands = model.stop_packet() + model.clear_packet() + model.start_packet()
    phases.append(frame_phase(generator, [chain0] + [schedule(16)] * 3, scenes, 2.5, commands, FULL_REPORT, 200,
                              first_index=1))
    return phases


CASE_BUILDERS = {
    "workload": (case_workload, 11,
                 "One burst loads the backgrounds and STOP ends that frame, then one frame with a marker every "
                 "256 words on every chain, static and moving reflectors with noise, and registers away from "
                 "their reset values."),
    "window_edges": (case_window_edges, 12,
                     "Frames at offsets 0 and 192, each with one moving reflector at a different tap in every "
                     "beam and reflectors just outside the window. The second offset and a CLEAR are written "
                     "during the first READOUT. In both frames every chain drops two bursts in a row by a marker "
                     "on the word of a window group, and two more while the burst before writes its last beam, "
                     "so that each kind of drop falls in both burst contexts."),
    "window_lanes": (case_window_lanes, 13,
                     "The reflectors of window_edges at offsets 1, 2, 3 and 191, with a CLEAR in IDLE before "
                     "every frame."),
    "full_scale": (case_full_scale, 14,
                   "Clipped phasors in bins 1, 3, 5 and 7 and clutter steps from a background of -29,952 to a "
                   "full-scale CIR and back, with magnitude shifts 4 and 3."),
    "commands": (case_commands, 15,
                 "Garbage words, truncated, over-long, corrupted and out-of-range packets and bad headers, START "
                 "in ACQUIRE and READOUT, STOP and CLEAR in IDLE, a staged write, and a core reset inside a "
                 "packet followed by a good WRITE."),
    "quiet_chain": (case_quiet_chain, 16,
                    "Chain 2 stops after 9 bursts and STOP recovers, then a frame with chain 2 masked and two "
                    "markers on it, a marker inside a burst and a first burst dropped part way through its load."),
    "continuous": (case_continuous, 17,
                   "Two frames in continuous mode from one START, a write and a CLEAR in the first ACQUIRE that "
                   "take effect in the second frame, a STOP after beat 100 of the second report, and 16 bursts "
                   "a chain in IDLE."),
    "reset_core": (case_reset_core, 18,
                   "Core resets in READOUT with a beat held, in ACQUIRE at a sample word inside a packet, in "
                   "IDLE and in ACQUIRE between bursts, then a frame from the reset state."),
    "reset_sample": (case_reset_sample, 19,
                     "One frame in which eight sample-side resets, two on every chain at eight offsets of the "
                     "sample clock, each drop a burst, the first of them part way through its load. Four more "
                     "resets, one on every chain, come 5 to 7 words after a marker that is still in the "
                     "correlator. The second round runs the sample clocks at 5,000 ps with resets of 20 ns."),
    "reset_all": (case_reset_all, 20,
                  "All five resets together at the minimum length, at eight offsets of smp0_clk in ACQUIRE, "
                  "and in IDLE and READOUT, some inside a packet, then a frame."),
    "reload": (case_reload, 21,
               "A core reset in IDLE at a marker of chain 0, then one burst a chain and a STOP, so that the "
               "next frame starts in the other burst context, then a frame after a CLEAR whose first burst on "
               "chain 0 is dropped once its beam 0 has loaded, so that the burst that drops it loads again."),
}


# cases whose drops must reach both burst contexts of every chain
CONTEXT_GOALS = {
    "window_edges": ("drop on a window group", "drop beside an older burst"),
    "reset_sample": ("marker soon after a dropped burst",),
}


def missing_contexts(name, device):
    missing = []
    for kind in CONTEXT_GOALS.get(name, ()):
        for chain in range(model.CHAINS):
            for context in range(2):
                if (chain, kind, context) not in device.coverage:
                    missing.append(f"{kind} on chain {chain} in context {context}")
    return missing


# files

def phase_record(phase):
    if not phase.reset_mask:
        event = [0, 0, 0, 0]
    else:
        if phase.trigger is None:
            trigger = START_OF_PHASE
        else:
            chain, word = phase.trigger
            trigger = chain << 28 | word
        event = [phase.reset_mask, trigger, phase.length_ps, phase.offset_ps]
    return [len(phase.commands), phase.samples, phase.beats, phase.quiet] + event + [phase.sample_period_ps]


def case_text(name, phases, expected):
    text = {}
    text["phases.hex"] = "".join(" ".join(f"{value:08x}" for value in phase_record(phase)) + "\n"
                                 for phase in phases)
    text["commands.hex"] = "".join(f"{word:08x}\n" for phase in phases for word in phase.commands)
    for chain in range(model.CHAINS):
        text[f"chain{chain}.hex"] = "".join(f"{word:017x}\n" for phase in phases
                                            for word in phase.streams[chain].words())
    text["expect.hex"] = "".join(f"{int(last) << 64 | beat:017x}\n" for beat, last in expected)
    heading = f"// generated by model/gen_cases.py from model/sbp_model.py, case {name}, do not edit\n"
    return {file_name: heading + body for file_name, body in text.items()}


def read_values(path):
    lines = path.read_text().splitlines()
    return [int(token, 16) for line in lines if not line.lstrip().startswith("//") for token in line.split()]


def read_case(folder):
    records = read_values(folder / "phases.hex")
    commands = read_values(folder / "commands.hex")
    chains = [read_values(folder / f"chain{chain}.hex") for chain in range(model.CHAINS)]
    phases = []
    command_index = 0
    sample_index = 0
    for first in range(0, len(records), PHASE_WORDS):
        record = records[first: first + PHASE_WORDS]
        if len(record) < PHASE_WORDS:
            raise model.CaseError(f"phase record {first // PHASE_WORDS} is short")
        count, samples, beats, quiet, mask, trigger, length_ps, offset_ps, period_ps = record
        streams = [model.ChainStream.from_words(chain[sample_index: sample_index + samples])
                   if samples else model.ChainStream.idle(0) for chain in chains]
        if mask and trigger != START_OF_PHASE:
            event_trigger = (trigger >> 28 & 3, trigger & 0x0FFFFFFF)
        else:
            event_trigger = None
        phases.append(model.Phase(commands[command_index: command_index + count], streams, beats, quiet,
                                  mask, event_trigger, length_ps, offset_ps, period_ps))
        command_index += count
        sample_index += samples
    if command_index != len(commands) or any(sample_index != len(chain) for chain in chains):
        raise model.CaseError("files hold words that no phase plays")
    expected = read_values(folder / "expect.hex")
    return phases, expected


def replay(folder):
    phases, expected = read_case(folder)
    _, beats = model.play_case(phases)
    replayed = [int(last) << 64 | beat for beat, last in beats]
    if replayed != expected:
        mismatch = next((index for index, (a, b) in enumerate(zip(replayed, expected)) if a != b),
                        min(len(replayed), len(expected)))
        raise model.CaseError(f"beat {mismatch} of expect.hex differs from the model "
                              f"({len(expected)} beats in the file, {len(replayed)} from the model)")
    return len(expected)


# summaries

def simulated_ns(phases):
    total = 0.0
    for phase in phases:
        total += phase.samples * (phase.sample_period_ps or SAMPLE_PERIOD_PS) / 1000
        total += (2 * phase.beats + phase.quiet + 2 * len(phase.commands)) * CORE_PERIOD_NS
        total += (phase.length_ps or 6200) / 1000 if phase.reset_mask else 0
    return total


def full_scale_figures(device):
    largest = 0
    saturated = 0
    for report in device.reports:
        columns = report["columns"]
        out_re, out_im = model.doppler_transform(columns[..., 0], columns[..., 1])
        largest = max(largest, int(np.abs(out_re).max()), int(np.abs(out_im).max()))
        saturated += int(np.sum((columns == 32767) | (columns == -32768)))
    return largest, saturated


def window_figures(device):
    # the energy of every beam must peak at the tap of its planted reflector
    misses = 0
    for report in device.reports:
        columns = report["columns"]
        energy = np.zeros((model.CHAINS, model.BEAMS, model.TAPS))
        for column in range(model.COLUMNS):
            chain, beam, tap = model.column_tap(column)
            energy[chain, beam, tap] = np.sum(columns[column].astype(np.float64) ** 2)
        for chain in range(model.CHAINS):
            for beam in range(model.BEAMS):
                misses += int(np.argmax(energy[chain, beam]) != planted_tap(chain, beam))
    return misses


def build(name):
    builder, seed, _ = CASE_BUILDERS[name]
    generator = np.random.default_rng(seed)
    started = time.perf_counter()
    phases = builder(generator)
    device, expected = model.play_case(phases)
    elapsed = time.perf_counter() - started
    return phases, device, expected, elapsed


def write_case(name, phases, expected):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, text in case_text(name, phases, expected).items():
        (folder / file_name).write_text(text)


def describe(name, phases, device, expected, elapsed):
    words = sum(phase.samples for phase in phases)
    commands = sum(len(phase.commands) for phase in phases)
    size = sum((CASES / name / file_name).stat().st_size for file_name in FILES) if (CASES / name).exists() else 0
    frames = ", ".join(f"{report['frame']}/{report['errors']}/{report['drops']}/{report['chains']:x}"
                       for report in device.reports)
    line = (f"{name:12s} phases {len(phases):2d}  commands {commands:4d}  words/chain {words:6d}  "
            f"beats {len(expected):6d}  sim {simulated_ns(phases) / 1000:6.1f} us  "
            f"files {size / 1e6:5.2f} MB  model {elapsed:5.1f} s  reports frame/errors/drops/chains {frames}")
    return line


def index_text(rows):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every folder here is generated by ``model/gen_cases.py`` from the reference model",
        "``model/sbp_model.py``, in the format of the verification manual, section Case files.",
        "Regenerate them with ``python3 model/gen_cases.py`` rather than editing them, and compare",
        "them with the generator and the model with ``python3 model/gen_cases.py --check``. This",
        "file is generated too.",
        "",
        "Header beats carry 0 in the LANES field. The simulated time assumes two lanes and",
        "``rpt_ready`` held high.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - phases",
        "     - sample words per chain",
        "     - report beats",
        "     - simulated time (us)",
        "     - content",
    ]
    for name, phases, expected in rows:
        lines += [
            f"   * - ``{name}``",
            f"     - {len(phases)}",
            f"     - {sum(phase.samples for phase in phases):,}",
            f"     - {len(expected):,}",
            f"     - {simulated_ns(phases) / 1000:.1f}",
            f"     - {CASE_BUILDERS[name][2]}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to write, all by default")
    parser.add_argument("--check", action="store_true", help="replay the committed cases and compare")
    parser.add_argument("--log", action="store_true", help="print what the model saw in every phase")
    parser.add_argument("--folder", type=pathlib.Path, default=CASES, help="folder that holds the cases")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASE_BUILDERS)
    unknown = [name for name in names if name not in CASE_BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    failed = False
    rows = []
    for name in names:
        if arguments.check:
            folder = arguments.folder / name
            try:
                missing = [file_name for file_name in FILES if not (folder / file_name).exists()]
                if missing:
                    raise model.CaseError(f"missing {', '.join(missing)}")
                beats = replay(folder)
                phases, device, expected, elapsed = build(name)
                fresh = case_text(name, phases, expected)
                stale = [file_name for file_name in FILES if (folder / file_name).read_text() != fresh[file_name]]
                if stale:
                    raise model.CaseError(f"{', '.join(stale)} differ from the generator")
                missing = missing_contexts(name, device)
                if missing:
                    raise model.CaseError(f"no {', '.join(missing)}")
                rows.append((name, phases, expected))
                print(f"pass  {name}: {beats} beats replayed from the files, files match the generator")
            except model.CaseError as error:
                print(f"FAIL  {name}: {error}")
                failed = True
            continue

        phases, device, expected, elapsed = build(name)
        missing = missing_contexts(name, device)
        if missing:
            print(f"FAIL  {name}: no {', '.join(missing)}")
            failed = True
        if name.startswith("window"):
            misses = window_figures(device)
            print(f"{'FAIL' if misses else 'pass'}  {name}: {misses} beams peak away from their reflector")
            failed |= bool(misses)
        if name == "full_scale":
            largest, saturated = full_scale_figures(device)
            good = largest >= 1 << 19 and saturated
            print(f"{'pass' if good else 'FAIL'}  {name}: largest FFT output {largest}, "
                  f"{saturated} saturated residues")
            failed |= not good
        write_case(name, phases, expected)
        rows.append((name, phases, expected))
        print(describe(name, phases, device, expected, elapsed))
        if arguments.log:
            for entry in device.log:
                print("      " + entry)
    index = arguments.folder / "README.rst"
    if arguments.check and not arguments.cases and not failed:
        if not index.exists() or index.read_text() != index_text(rows):
            print(f"FAIL  {index.name} differs from the generator")
            failed = True
        else:
            print(f"pass  {index.name} matches the generator")
    elif rows and not arguments.cases:
        (CASES / "README.rst").write_text(index_text(rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
