"""Window decoder: three banks, four syndrome sets and two decoders in lockstep."""

import collections

import numpy as np

from . import bch, staircase

SIZE = staircase.SIZE
ITERATIONS = 4
LATENCY = 12
CONTRIBUTION = [int(value) for value in bch.CONTRIBUTION]

Result = collections.namedtuple("Result", "due decoder set codeword version iteration flips")


class Period:
    def __init__(self, number, out_set, in_set, iterations=ITERATIONS):
        self.number = number
        self.out_set = out_set
        self.in_set = in_set
        self.iterations = 0
        self.decodes = 0
        self.failures = 0
        self.committed = 0
        self.dropped = collections.Counter()
        self.flips_newest = 0
        self.flips_older = 0
        self.flips_by_iteration = [0] * iterations
        self.uncommitted_flips = 0
        self.decided_flips = 0
        self.fresh_nonzero = 0
        self.fresh_first_iteration = 0
        self.nonzero_at_end = {}

    @property
    def corrected_bits(self):
        return self.flips_newest + self.flips_older


class Window:
    """Receiver window after one lock. Block 0 is the first block after lock."""

    def __init__(self, iterations=ITERATIONS, latency=LATENCY, reject_decided=False, clean_stop=False):
        self.iterations = iterations
        self.latency = latency
        self.reject_decided = reject_decided
        self.clean_stop = clean_stop
        self.blocks = {}
        self.syndromes = {}
        self.decided = {}
        self.version = {}
        self.clean = {}
        self.periods = []
        self.uncorrectable_blocks = 0
        self.corrected = set()
        self.outputs = []

    # set s holds the columns of block s-1 and the rows of block s
    def _build(self, number):
        previous = self.blocks.get(number - 1)
        if previous is None:
            previous = np.zeros((SIZE, SIZE), dtype=np.uint8)
        self.syndromes[number] = [int(value) for value in staircase.set_syndromes(previous, self.blocks[number])]
        self.decided[number] = [False] * SIZE
        self.version[number] = [0] * SIZE

    def _is_clean(self, block):
        if block < 0:
            return True
        return self.clean.get(block, False)

    def run(self, received):
        """Decode the received blocks, then flush the window as after a loss of signal."""
        count = len(received)
        for number in range(count + 3):
            # Block number - 3 is read out in this period. It is frozen, so its final
            # state is what the read-out sees.
            flush = number > count
            if number >= 3:
                self.outputs.append((number - 3, flush))

            if number < count:
                self.blocks[number] = np.array(received[number], dtype=np.uint8)

            # After the loss of signal only the out set of the last complete block is decoded.
            out_set = number - 2 if 0 <= number - 2 < count else None
            in_set = number - 1 if 0 <= number - 1 < count and number <= count else None
            period = Period(number, out_set, in_set, self.iterations)
            self._decode(period)
            self.periods.append(period)

            # The first block after lock is not counted, as its set holds a block never received.
            if out_set is not None:
                self.clean[out_set] = not any(self.syndromes[out_set])
                if out_set >= 1 and not self.clean[out_set]:
                    self.uncorrectable_blocks += 1

            # The build set is formed at the period end from the corrected newest block.
            # The column pass and its held flips give the same sum in the hardware.
            if number < count:
                self._build(number)
            for stale in [s for s in self.syndromes if s < number - 2]:
                del self.syndromes[stale], self.decided[stale], self.version[stale]
        return self

    def _decode(self, period):
        sets = [s for s in (period.out_set, period.in_set) if s is not None]
        if not sets:
            return
        if period.in_set is not None:
            period.fresh_nonzero = sum(1 for value in self.syndromes[period.in_set] if value)

        # Issue both decoders' reads before any retire of the same step. The model
        # retires a result exactly `latency` steps after its read and never stalls.
        pending = collections.deque()
        steps = self.iterations * SIZE
        stopped = False
        for step in range(steps + self.latency + 1):
            if step < steps and not stopped:
                codeword = step % SIZE
                iteration = step // SIZE
                for decoder, number in ((0, period.out_set), (1, period.in_set)):
                    if number is None:
                        continue
                    syndrome = self.syndromes[number][codeword]
                    if syndrome == 0:
                        continue
                    period.decodes += 1
                    fail, flips = bch.decode(syndrome)
                    if fail:
                        period.failures += 1
                        continue
                    pending.append(Result(step + self.latency, decoder, number, codeword,
                                          self.version[number][codeword], iteration, flips))
                if codeword == SIZE - 1:
                    period.iterations = iteration + 1

            # Decoder 0 retires before decoder 1 of the same step, each as a whole.
            out_bits = ()
            while pending and pending[0].due == step:
                result = pending.popleft()
                out_bits = self._retire(period, result, out_bits)

            # With the clean stop nothing more is issued once every decoded set is
            # zero, so the pass that is running is not completed (ECO 2).
            if self.clean_stop and not stopped:
                stopped = not any(any(self.syndromes[number]) for number in sets)

            if (step >= steps or stopped) and not pending:
                break

            # Nothing left to decode, so the remaining iterations change nothing.
            if not pending and step < steps and step % SIZE == SIZE - 1:
                if not any(any(self.syndromes[number]) for number in sets):
                    period.iterations = self.iterations
                    break

        for number in sets:
            period.nonzero_at_end[number] = sum(1 for value in self.syndromes[number] if value)

    def _locate(self, number, codeword, index):
        """Block, row and column of a flip, and its crossing codeword and index."""
        if index < SIZE:
            return number - 1, index, codeword, (number - 1, index, SIZE + codeword)
        column = index - SIZE
        return number, codeword, column, (number + 1, column, codeword)

    def _retire(self, period, result, out_bits):
        number = result.set
        codeword = result.codeword
        places = [self._locate(number, codeword, index) for index in result.flips]
        bits = [(block, row, column) for block, row, column, _ in places]

        # Decoder 1 retires in the same step as decoder 0, so a shared diagonal bit
        # is seen here before the version check below.
        if result.decoder == 1 and set(bits) & set(out_bits):
            period.dropped["diagonal"] += 1
            return out_bits
        if self.version[number][codeword] != result.version:
            period.dropped["in flight"] += 1
            return out_bits
        if any(staircase.is_fill(row, column) for _, row, column in bits):
            period.dropped["fill"] += 1
            return out_bits

        newest = period.number - 1
        committed = []
        kept = 0
        for index, (block, row, column, crossing) in zip(result.flips, places):
            frozen = block <= 0 or block <= period.number - 3
            if frozen:
                if self._is_clean(block):
                    period.dropped["frozen block clean"] += 1
                    return out_bits
                kept ^= CONTRIBUTION[index]
                continue
            committed.append((block, row, column, crossing))

        # crossing words are read before any write
        decided_flips = 0
        for _, _, _, (cross_set, cross_codeword, _) in committed:
            if cross_set in self.syndromes and cross_set <= newest:
                if self.decided[cross_set][cross_codeword] and self.syndromes[cross_set][cross_codeword] == 0:
                    decided_flips += 1
        period.decided_flips += decided_flips
        if decided_flips and self.reject_decided:
            period.dropped["decided codeword"] += 1
            return out_bits

        for block, row, column, (cross_set, cross_codeword, cross_index) in committed:
            self.blocks[block][row, column] ^= 1
            self.corrected.add(block)
            if block == newest:
                period.flips_newest += 1
            else:
                period.flips_older += 1
            period.flips_by_iteration[result.iteration] += 1
            # Flips into the newest block reach the build set through its column pass.
            if cross_set in self.syndromes and cross_set <= newest:
                self.syndromes[cross_set][cross_codeword] ^= CONTRIBUTION[cross_index]
                self.decided[cross_set][cross_codeword] = False
                self.version[cross_set][cross_codeword] += 1

        self.syndromes[number][codeword] = kept
        self.decided[number][codeword] = True
        period.committed += 1
        period.uncommitted_flips += len(places) - len(committed)
        if number == period.in_set and result.iteration == 0:
            period.fresh_first_iteration += 1
        if result.decoder == 0:
            return tuple((block, row, column) for block, row, column, _ in committed)
        return out_bits

    # totals for the counters
    @property
    def corrected_bits(self):
        return sum(period.corrected_bits for period in self.periods)

    @property
    def decided_flips(self):
        return sum(period.decided_flips for period in self.periods)

    @property
    def dropped_results(self):
        return sum(sum(period.dropped.values()) for period in self.periods)

    def status(self, block, flush):
        """out_status of the frames of a block: corrected, uncorrectable, flush, frozen."""
        corrected = block in self.corrected
        uncorrectable = block >= 1 and not self.clean.get(block, True)
        return int(corrected) | int(uncorrectable) << 1 | int(flush) << 2 | int(block == 0) << 3
