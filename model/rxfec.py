"""Mariner-RXFEC end to end: transmit blocks, line errors, receive, window decode, read-out."""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import channel, frame, staircase, window


class Link:
    def __init__(self, blocks, seed, ber=0.0, bursts=(), first_block=1,
                 iterations=window.ITERATIONS, latency=window.LATENCY, reject_decided=False, clean_stop=False):
        rng = np.random.default_rng(seed)
        self.first_block = first_block

        # transmit side, block 0 of the stream has an all-zero predecessor
        self.sent = staircase.transmit(blocks, rng)
        periods = [frame.period_bits(block, frame.overhead_words(rng, 2 * number))
                   for number, block in enumerate(self.sent)]
        self.line = frame.scramble(np.concatenate(periods))

        self.received_line, self.random_errors = channel.random_errors(self.line, ber, rng)
        for start, length in bursts:
            self.received_line = channel.burst(self.received_line, start, length, rng)
        self.line_errors = int((self.received_line != self.line).sum())

        # receive side, word aligned from the first frame A after lock
        descrambled = frame.scramble(self.received_line)
        self.received = []
        self.overhead = []
        for number in range(first_block, blocks):
            words = descrambled[number * frame.PERIOD_WORDS:(number + 1) * frame.PERIOD_WORDS]
            block, overhead = frame.gearbox(words)
            self.received.append(block)
            self.overhead.append(overhead)

        self.window = window.Window(iterations, latency, reject_decided, clean_stop).run(self.received)

    def residual(self, number):
        """Wrong bits left in receiver block `number` (0 is the first block after lock)."""
        return int((self.window.blocks[number] != self.sent[number + self.first_block]).sum())

    def output_words(self):
        """Expected east-edge words and the status of every block read out."""
        words = []
        status = []
        for number, flush in self.window.outputs:
            words.append(frame.period_bits(self.window.blocks[number], self.overhead[number]))
            status.append((number, flush))
        if not words:
            return np.zeros((0, frame.WORD_BITS), dtype=np.uint8), status
        return np.concatenate(words), status


# Test frames for the testbench

def write_frames(arguments):
    if arguments.frames % 2:
        sys.exit("--frames must be even, a block is two frames")
    bursts = [tuple(int(part) for part in text.split(":")) for text in arguments.burst]
    link = Link(arguments.frames // 2, arguments.seed, arguments.ber, bursts,
                arguments.first_block, latency=arguments.latency, reject_decided=arguments.reject_decided,
                clean_stop=arguments.clean_stop)
    if arguments.skip_frames > 2 * arguments.first_block:
        sys.exit("--skip-frames must leave the first block after lock on the line")
    rng = np.random.default_rng(arguments.seed + 1)
    skipped = arguments.skip_frames * frame.FRAME_WORDS
    line = link.received_line[skipped:]
    line_errors = int((line != link.line[skipped:]).sum())
    line = channel.shift(line, arguments.bit_offset, rng)

    stem, _ = os.path.splitext(arguments.out)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(frame.to_hex(line)) + "\n")

    words, status = link.output_words()
    with open(stem + ".expected.hex", "w") as handle:
        handle.write("\n".join(frame.to_hex(words)) + "\n")

    lines = [
        f"# python3 -m model --frames {arguments.frames} --ber {arguments.ber} --seed {arguments.seed}"
        f" --first-block {arguments.first_block} --skip-frames {arguments.skip_frames}"
        f" --bit-offset {arguments.bit_offset}"
        + "".join(f" --burst {text}" for text in arguments.burst)
        + (" --reject-decided" if arguments.reject_decided else "")
        + (" --clean-stop" if arguments.clean_stop else ""),
        f"line_words {line.shape[0]}",
        f"line_bit_errors {line_errors}",
        f"first_block_after_lock {arguments.first_block}",
        f"output_words {words.shape[0]}",
        f"CORRECTED_BITS {link.window.corrected_bits}",
        f"UNCORRECTABLE_BLOCKS {link.window.uncorrectable_blocks}",
        f"DECIDED_FLIPS {link.window.decided_flips}",
        f"BLOCKS {len(status)}",
        f"DROPPED_RESULTS {link.window.dropped_results}",
        f"ITERATIONS_FEWEST {min(period.iterations for period in link.window.periods if period.out_set is not None and period.in_set is not None)}",
        "# frame first_output_word out_status block residual_errors",
    ]
    for position, (number, flush) in enumerate(status):
        for half in range(2):
            lines.append(f"frame {2 * position + half} {(2 * position + half) * frame.FRAME_WORDS}"
                         f" {link.window.status(number, flush):x} {number} {link.residual(number)}")
    lines.append("# period iterations corrected_bits decided_flips dropped_results")
    for period in link.window.periods:
        lines.append(f"period {period.number} {period.iterations} {period.corrected_bits}"
                     f" {period.decided_flips} {sum(period.dropped.values())}")
    with open(stem + ".expected.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{line.shape[0]} line words in {arguments.out}, {words.shape[0]} output words, "
          f"{link.window.corrected_bits} corrected bits, {link.window.uncorrectable_blocks} uncorrectable blocks")


# Design input BER

WORKLOAD_START = 3


def measure(task):
    ber, seed, blocks, reject_decided = task
    first = WORKLOAD_START
    count = first + blocks + 1
    link = Link(count + 1, seed, ber, reject_decided=reject_decided)
    residual = [link.residual(number) for number in range(first, first + blocks)]
    steady = [period for period in link.window.periods if first + 1 <= period.number <= first + blocks]
    fresh = sum(period.fresh_nonzero for period in steady)
    return {
        "ber": ber,
        "seed": seed,
        "blocks_with_errors": sum(1 for value in residual if value),
        "residual_bits": sum(residual),
        "fresh_share": sum(period.fresh_first_iteration for period in steady) / fresh if fresh else 0.0,
        "newest": [period.flips_newest for period in steady],
        "older": [period.flips_older for period in steady],
        "first_iteration": [period.flips_by_iteration[0] for period in steady],
        "decided": sum(period.decided_flips for period in steady),
    }


def design_ber(arguments):
    bers = np.round(np.arange(arguments.ber_from, arguments.ber_to + arguments.ber_step / 2, arguments.ber_step), 7)
    tasks = [(float(ber), seed, arguments.blocks, arguments.reject_decided) for ber in bers for seed in arguments.seeds]
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(measure, tasks))

    rows = []
    design = None
    rising = True
    for ber in bers:
        group = [result for result in results if result["ber"] == float(ber)]
        blocks = sum(result["blocks_with_errors"] for result in group)
        newest = [value for result in group for value in result["newest"]]
        older = [value for result in group for value in result["older"]]
        first_iteration = [value for result in group for value in result["first_iteration"]]
        rows.append((
            f"{ber:.3e}",
            " ".join(str(result["blocks_with_errors"]) for result in group),
            str(blocks),
            str(sum(result["residual_bits"] for result in group)),
            f"{100 * np.mean([result['fresh_share'] for result in group]):.0f}",
            f"{np.mean(newest):.0f}/{max(newest)}",
            f"{np.mean(older):.0f}/{max(older)}",
            str(max(first_iteration)),
        ))
        rising = rising and blocks == 0
        if rising:
            design = ber

    header = ("BER", "blocks with errors per seed", "total", "residual bits",
              "fresh set corrected in iteration 1 (%)", "newest flips mean/max",
              "older flips mean/max", "iteration 1 flips max")
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    text = ["  ".join(item.ljust(width) for item, width in zip(header, widths))]
    text += ["  ".join(item.ljust(width) for item, width in zip(row, widths)) for row in rows]
    text.append("")
    text.append(f"{arguments.blocks} blocks after the window fills, seeds {' '.join(map(str, arguments.seeds))}")
    if design is None:
        text.append("no BER of the range leaves every block clean")
    else:
        text.append(f"design input BER {design:.3e} (highest BER with every lower BER also clean)")
    report = "\n".join(text)
    print(report)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(report + "\n")
    return 0 if design is not None else 1


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model", description="Mariner-RXFEC reference model")
    parser.add_argument("--design-ber", action="store_true", help="search the design input BER")
    parser.add_argument("--frames", type=int, help="write a line stream of this many frames")
    parser.add_argument("--ber", type=float, default=0.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/model/frames.hex")
    parser.add_argument("--first-block", type=int, default=1, help="stream block that is the first after lock")
    parser.add_argument("--skip-frames", type=int, default=0, help="frames left off the start of the line")
    parser.add_argument("--bit-offset", type=int, default=0, help="line bits of noise ahead of the first frame")
    parser.add_argument("--burst", action="append", default=[], metavar="START:LENGTH", help="line bit burst")
    parser.add_argument("--latency", type=int, default=window.LATENCY, help="decoder steps from read to commit")
    parser.add_argument("--reject-decided", action="store_true",
                        help="reject a result with a flip into a decided word with zero syndrome (ECO 1)")
    parser.add_argument("--clean-stop", action="store_true",
                        help="issue nothing while every decoded set is zero (ECO 2, CONTROL.clean_stop)")
    parser.add_argument("--ber-from", type=float, default=1.0e-3)
    parser.add_argument("--ber-to", type=float, default=5.0e-3)
    parser.add_argument("--ber-step", type=float, default=2.5e-4)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--blocks", type=int, default=20, help="blocks measured after the window fills")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--report", default="build/model/design_ber.txt")
    arguments = parser.parse_args(argv)

    if arguments.design_ber:
        return design_ber(arguments)
    if arguments.frames:
        write_frames(arguments)
        return 0
    parser.error("give --frames N or --design-ber")
