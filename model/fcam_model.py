from dataclasses import dataclass
from typing import Dict, List, Optional, Set, Tuple

KEY_BITS = 96
KEY_MASK = (1 << KEY_BITS) - 1
DATA_MASK = (1 << 64) - 1
HASHED_DATA_MASK = (1 << 24) - 1
ENTRIES = 128
BANKS = 13
ROWS = 256
LATENCY = 11
ISSUE_TO_RESULT = 10
TILE_LATENCY = 5

# core reset, in clk edges after the last edge before rst_n falls
RESET_READY_LOW = 3
RESET_LOGIC = 4
RESET_APB_REFUSED = 3

# tile mode write, in clk edges after the edge at which it is judged
MODE_HOLD = 1
MODE_SWEEP_HOLD = 260

OP_SET_ENTRY = 0
OP_CLEAR_ENTRY = 1
OP_SET_ROW = 2
OP_CLEAR_ROW = 3

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_CONTROL = 0x008
ADDR_TILE_MODE = 0x010
ADDR_RB_CMD = 0x020
ADDR_RB_KEY = (0x040, 0x044, 0x048)
ADDR_RB_MASK = (0x04C, 0x050, 0x054)
ADDR_RB_DATA = (0x058, 0x05C)
ADDR_RB_INFO = 0x060
ADDR_DESC = 0x100
TABLES = 64
READ_ONLY = (ADDR_ID, ADDR_STATUS, ADDR_RB_INFO) + ADDR_RB_KEY + ADDR_RB_MASK + ADDR_RB_DATA
ID_BASE = 0x46434100


def rotl8(value: int, amount: int) -> int:
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def key_byte(key: int, index: int) -> int:
    return (key >> (8 * index)) & 0xFF


def hash0(key: int, table: int) -> int:
    result = table & 0x3F
    for index in range(12):
        result ^= key_byte(key, index)
    return result


def hash1(key: int, table: int) -> int:
    result = ((table & 0x3F) << 2) & 0xFF
    for index in range(12):
        result ^= rotl8(key_byte(key, index), index % 8)
    return result


def probe_row(bank: int, key: int, table: int) -> int:
    return hash0(key, table) if bank < 7 else hash1(key, table)


@dataclass
class Write:
    op: int
    tile: int
    addr: int
    table: int = 0
    key: int = 0
    mask: int = 0
    data: int = 0

    def is_hashed(self) -> bool:
        return self.op in (OP_SET_ROW, OP_CLEAR_ROW)

    def bank(self) -> int:
        return (self.addr >> 8) & 0xF

    def row(self) -> int:
        return self.addr & 0xFF

    def entry(self) -> int:
        return self.addr & 0x7F


@dataclass
class Result:
    valid: int = 1
    hit: int = 0
    index: int = 0
    data: int = 0


@dataclass
class Readback:
    valid: int = 0
    table: int = 0
    key: int = 0
    mask: int = 0
    data: int = 0


class Tile:
    def __init__(self) -> None:
        self.hashed = False
        self.clear()

    def clear(self) -> None:
        self.entries: List[Optional[Tuple[int, int, int, int]]] = [None] * ENTRIES
        self.rows: Dict[Tuple[int, int], Tuple[int, int, int]] = {}

    def apply(self, write: Write) -> None:
        if write.op == OP_SET_ENTRY:
            self.entries[write.entry()] = (write.table & 0x3F, write.key & KEY_MASK,
                                           write.mask & KEY_MASK, write.data & DATA_MASK)
        elif write.op == OP_CLEAR_ENTRY:
            self.entries[write.entry()] = None
        elif write.op == OP_SET_ROW:
            self.rows[(write.bank(), write.row())] = (write.table & 0x3F, write.key & KEY_MASK,
                                                      write.data & HASHED_DATA_MASK)
        elif write.op == OP_CLEAR_ROW:
            self.rows.pop((write.bank(), write.row()), None)

    def search(self, table: int, key: int) -> Optional[Tuple[int, int]]:
        if self.hashed:
            for bank in range(BANKS):
                row = probe_row(bank, key, table)
                stored = self.rows.get((bank, row))
                if stored and stored[0] == table and stored[1] == key:
                    return (bank << 8) | row, stored[2]
            return None
        for entry, stored in enumerate(self.entries):
            if stored is None:
                continue
            entry_table, entry_key, entry_mask, entry_data = stored
            if entry_table == table and ((key ^ entry_key) & entry_mask) == 0:
                return entry, entry_data
        return None

    def readback(self, addr: int) -> Readback:
        if self.hashed:
            bank = (addr >> 8) & 0xF
            stored = self.rows.get((bank, addr & 0xFF))
            if stored is None:
                return Readback()
            return Readback(1, stored[0], stored[1], KEY_MASK, stored[2])
        stored = self.entries[addr & 0x7F]
        if stored is None:
            return Readback()
        return Readback(1, *stored)


class Engine:
    """Architectural state of fcam: descriptors, tile modes, tile contents, registers."""

    def __init__(self, tiles: int = 6, read_first: bool = False) -> None:
        if not 6 <= tiles <= 8:
            raise ValueError("TILES must be 6 to 8")
        self.tile_count = tiles
        self.read_first = read_first
        self.in_reset = False
        self.reset_core()

    @property
    def tile_bits(self) -> int:
        return (1 << self.tile_count) - 1

    def reset_core(self) -> None:
        self.tiles = [Tile() for _ in range(self.tile_count)]
        self.descriptors = [(0, 0)] * TABLES
        self.readback_fields = Readback()
        self.readback_done = 0

    def tile_mode(self) -> int:
        return sum(1 << index for index, tile in enumerate(self.tiles) if tile.hashed)

    def tile_mask(self, table: int) -> int:
        valid, mask = self.descriptors[table & 0x3F]
        return mask if valid else 0

    def discarded(self, write: Write) -> bool:
        if write.tile >= self.tile_count:
            return True
        if write.is_hashed() != self.tiles[write.tile].hashed:
            return True
        return write.is_hashed() and write.bank() >= BANKS

    def write(self, write: Write) -> bool:
        if self.discarded(write):
            return False
        self.tiles[write.tile].apply(write)
        return True

    def search(self, table: int, key: int, mask: Optional[int] = None) -> Result:
        if mask is None:
            mask = self.tile_mask(table)
        for tile in range(self.tile_count):
            if not (mask >> tile) & 1:
                continue
            found = self.tiles[tile].search(table & 0x3F, key & KEY_MASK)
            if found:
                local, data = found
                return Result(1, 1, (tile << 12) | local, data)
        return Result()

    def readback(self, tile: int, addr: int) -> Readback:
        return self.tiles[tile].readback(addr)

    def apb_read(self, addr: int) -> Tuple[int, int]:
        addr &= 0xFFC
        if self.in_reset:
            return 0, 1
        if addr == ADDR_ID:
            return ID_BASE + self.tile_count, 0
        if addr == ADDR_STATUS:
            return 1 | (self.readback_done << 2), 0
        if addr == ADDR_CONTROL:
            return 0, 0
        if addr == ADDR_TILE_MODE:
            return self.tile_mode(), 0
        fields = self.readback_fields
        if addr in ADDR_RB_KEY:
            return (fields.key >> (32 * ADDR_RB_KEY.index(addr))) & 0xFFFFFFFF, 0
        if addr in ADDR_RB_MASK:
            return (fields.mask >> (32 * ADDR_RB_MASK.index(addr))) & 0xFFFFFFFF, 0
        if addr in ADDR_RB_DATA:
            return (fields.data >> (32 * ADDR_RB_DATA.index(addr))) & 0xFFFFFFFF, 0
        if addr == ADDR_RB_INFO:
            return fields.table | (fields.valid << 8), 0
        if ADDR_DESC <= addr < ADDR_DESC + 4 * TABLES:
            valid, mask = self.descriptors[(addr - ADDR_DESC) >> 2]
            return (valid << 31) | mask, 0
        return 0, 1

    def apb_write(self, addr: int, value: int, busy_tiles: int = 0) -> int:
        """Returns pslverr. busy_tiles has bit t set while tile t is busy in the sense of a mode change."""
        addr &= 0xFFC
        if self.in_reset:
            return 1
        if addr in READ_ONLY:
            return 1
        if addr == ADDR_CONTROL:
            return 0
        if addr == ADDR_TILE_MODE:
            requested = value & self.tile_bits
            changing = requested ^ self.tile_mode()
            if changing & busy_tiles:
                return 1
            for index, tile in enumerate(self.tiles):
                if (changing >> index) & 1:
                    tile.hashed = bool((requested >> index) & 1)
                    tile.clear()
            return 0
        if addr == ADDR_RB_CMD:
            tile = (value >> 12) & 0x7
            if tile >= self.tile_count:
                return 1
            self.readback_fields = self.readback(tile, value & 0xFFF)
            self.readback_done = 1
            return 0
        if ADDR_DESC <= addr < ADDR_DESC + 4 * TABLES:
            self.descriptors[(addr - ADDR_DESC) >> 2] = ((value >> 31) & 1, value & self.tile_bits)
            return 0
        return 1


@dataclass
class QueuedSearch:
    name: str
    port: int
    table: int
    key: int
    mask: int
    accepted: int
    order: Tuple[int, int]
    result: Result
    beside: bool = False
    beside_next: bool = False
    issued: Optional[int] = None


@dataclass
class QueuedWrite:
    name: str
    write: Write
    accepted: int
    order: Tuple[int, int]
    discard: bool
    issued: Optional[int] = None


@dataclass
class Delivered:
    name: str
    port: int
    edge: int
    result: Result


class Frontend:
    """Edge-by-edge model of acceptance, arbitration and write ordering at the top.

    Edge n loads the registers of cycle n. Offers made for edge n are accepted when the
    ready flop loaded at edge n-1 is high. Search results are computed against the engine
    at acceptance, which is exact because a search sees the writes ordered before it and
    no others. An APB access given at edge n was taken in the cycle before edge n, so its
    register write lands at edge n, and a TILE_MODE write is judged on the state after edge n.
    """

    def __init__(self, engine: Engine, alternate_ports: bool = False, port_order_phase: int = 0) -> None:
        self.engine = engine
        self.alternate_ports = alternate_ports
        self.port_order_phase = port_order_phase
        self.edge = -1
        self.search_queues: List[List[QueuedSearch]] = [[] for _ in range(4)]
        self.write_queue: List[QueuedWrite] = []
        self.credits = [2] * engine.tile_count
        self.search_ready = [True] * 4
        self.write_ready = True
        self.pending: List[Delivered] = []
        self.delivered: List[Delivered] = []
        self.lost: List[str] = []
        self.log: Dict[str, Dict[str, int]] = {}
        self.reset_fall_edge: Optional[int] = None
        self.in_reset = False
        self.hold_until = -1
        self.readback_tile: Optional[int] = None

    def order_key(self, edge: int, is_write: bool) -> Tuple[int, int]:
        write_first = not self.engine.read_first
        if is_write:
            return edge, 0 if write_first else 1
        return edge, 1 if write_first else 0

    def port_order(self) -> List[int]:
        if self.alternate_ports and (self.edge + self.port_order_phase) % 2:
            return [1, 0, 2, 3]
        return [0, 1, 2, 3]

    def busy_tiles(self) -> int:
        busy = 0
        for queue in self.search_queues:
            for search in queue:
                busy |= search.mask
        for queued in self.write_queue:
            if queued.write.tile < self.engine.tile_count:
                busy |= 1 << queued.write.tile
        for tile, credit in enumerate(self.credits):
            if credit < 2:
                busy |= 1 << tile
        for delivery in self.pending:
            busy |= self.log[delivery.name].get("mask", 0)
        if self.readback_tile is not None:
            busy |= 1 << self.readback_tile
        return busy

    def assert_core_reset(self, fall_edge: int) -> None:
        """rst_n falls after edge fall_edge, so edge fall_edge + 1 is the first edge that sees it."""
        self.reset_fall_edge = fall_edge

    def apb_read(self, addr: int) -> Tuple[int, int]:
        return self.engine.apb_read(addr)

    def apb_write(self, addr: int, value: int) -> int:
        if (addr & 0xFFC) != ADDR_TILE_MODE or self.engine.in_reset:
            return self.engine.apb_write(addr, value)
        before = self.engine.tile_mode()
        error = self.engine.apb_write(addr, value, self.busy_tiles())
        hold = MODE_HOLD
        if not error and self.engine.tile_mode() != before:
            hold = MODE_SWEEP_HOLD
        self.hold_until = max(self.hold_until, self.edge + hold)
        self.search_ready = [False] * 4
        self.write_ready = False
        return error

    def start_readback(self, tile: int) -> None:
        self.readback_tile = tile

    def end_readback(self) -> None:
        self.readback_tile = None

    def release_core_reset(self) -> None:
        self.in_reset = False
        self.engine.in_reset = False
        self.search_ready = [True] * 4
        self.write_ready = True

    def write_may_issue(self, queued: QueuedWrite, searches_issuing: Set[str]) -> bool:
        if queued.discard:
            return True
        tile_bit = 1 << queued.write.tile
        for queue in self.search_queues:
            for search in queue:
                if search.order >= queued.order or not search.mask & tile_bit:
                    continue
                if search.beside_next and search.accepted == queued.accepted and search.name in searches_issuing:
                    continue
                return False
        return True

    def search_may_issue(self, search: QueuedSearch, write_issuing: Optional[QueuedWrite]) -> bool:
        for queued in self.write_queue:
            if queued.discard or queued.order >= search.order or not (search.mask >> queued.write.tile) & 1:
                continue
            if search.beside and queued is write_issuing and queued.accepted == search.accepted:
                continue
            return False
        return True

    def arbitrate(self, write_issuing: Optional[QueuedWrite]) -> List[QueuedSearch]:
        claimed = 0
        winners = []
        for port in self.port_order():
            if not self.search_queues[port]:
                continue
            head = self.search_queues[port][0]
            if head.mask & claimed:
                continue
            if not self.search_may_issue(head, write_issuing):
                continue
            claimed |= head.mask
            winners.append(head)
        return winners

    def issue(self) -> None:
        head_write = self.write_queue[0] if self.write_queue else None
        if self.engine.read_first:
            winners = self.arbitrate(None)
            names = {search.name for search in winners}
            write_issuing = head_write if head_write and self.write_may_issue(head_write, names) else None
        else:
            write_issuing = head_write if head_write and self.write_may_issue(head_write, set()) else None
            winners = self.arbitrate(write_issuing)
        for search in winners:
            self.search_queues[search.port].pop(0)
            search.issued = self.edge
            self.log[search.name]["issue"] = self.edge
            delivery = Delivered(search.name, search.port, self.edge + ISSUE_TO_RESULT, search.result)
            self.log[search.name]["result_edge"] = delivery.edge
            self.pending.append(delivery)
        if write_issuing:
            self.write_queue.pop(0)
            write_issuing.issued = self.edge
            self.log[write_issuing.name]["issue"] = self.edge

    def enter_reset(self) -> None:
        for delivery in self.pending:
            self.lost.append(delivery.name)
            self.log[delivery.name]["lost"] = self.edge
        for queue in self.search_queues:
            for search in queue:
                self.lost.append(search.name)
                self.log[search.name]["lost"] = self.edge
        self.pending = []
        self.search_queues = [[] for _ in range(4)]
        self.write_queue = []
        self.credits = [2] * self.engine.tile_count
        self.engine.reset_core()
        self.engine.in_reset = True
        self.in_reset = True
        self.reset_fall_edge = None
        self.hold_until = -1
        self.readback_tile = None

    def step(self, searches: Optional[Dict[int, Tuple[str, int, int]]] = None,
             write: Optional[Tuple[str, Write]] = None, releases: Tuple[int, ...] = ()) -> Dict[str, bool]:
        """Advance to the next edge. searches maps port to (name, table, key)."""
        self.edge += 1
        searches = searches or {}
        accepted: Dict[str, bool] = {}

        fall = self.reset_fall_edge
        if fall is not None and self.edge >= fall + RESET_APB_REFUSED:
            self.engine.in_reset = True
        if fall is not None and self.edge == fall + RESET_LOGIC:
            self.enter_reset()
            for name, *_ in searches.values():
                accepted[name] = False
            if write:
                accepted[write[0]] = False
            return accepted

        # results due at this edge
        due = [delivery for delivery in self.pending if delivery.edge == self.edge]
        self.pending = [delivery for delivery in self.pending if delivery.edge != self.edge]
        self.delivered.extend(due)

        if not self.in_reset:
            self.issue()

        write_taken = bool(write) and self.write_ready and not self.in_reset
        if write:
            accepted[write[0]] = write_taken
        ports_taken = {port: self.search_ready[port] and not self.in_reset for port in searches}

        queued_write = None
        if write_taken:
            name, command = write
            discard = self.engine.discarded(command)
            queued_write = QueuedWrite(name, command, self.edge, self.order_key(self.edge, True), discard)
            self.log[name] = {"accept": self.edge}
            if not discard:
                self.credits[command.tile] -= 1

        def take_searches() -> None:
            for port in sorted(searches):
                name, table, key = searches[port]
                accepted[name] = ports_taken[port]
                if not ports_taken[port]:
                    continue
                mask = self.engine.tile_mask(table)
                search = QueuedSearch(name, port, table, key, mask, self.edge,
                                      self.order_key(self.edge, False),
                                      self.engine.search(table, key, mask))
                if queued_write:
                    search.beside = not self.engine.read_first
                    search.beside_next = self.engine.read_first
                self.search_queues[port].append(search)
                self.log[name] = {"accept": self.edge, "mask": mask}

        if self.engine.read_first:
            take_searches()
            if queued_write:
                self.engine.write(queued_write.write)
        else:
            if queued_write:
                self.engine.write(queued_write.write)
            take_searches()
        if queued_write:
            self.write_queue.append(queued_write)

        for tile in releases:
            self.credits[tile] += 1
            if self.credits[tile] > 2:
                raise ValueError("write_release on tile %d without a held write" % tile)

        ready_cleared = fall is not None and self.edge >= fall + RESET_READY_LOW
        blocked = self.in_reset or ready_cleared or self.edge <= self.hold_until
        self.search_ready = [len(queue) <= 1 and not blocked for queue in self.search_queues]
        self.write_ready = len(self.write_queue) <= 1 and min(self.credits) >= 1 and not blocked
        return accepted

    def run(self, edges: int) -> None:
        for _ in range(edges):
            self.step()
