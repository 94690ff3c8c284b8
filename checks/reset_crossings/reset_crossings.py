#!/usr/bin/env python3
# ===========================================================================
# reset_crossings.py : registers loading across asynchronous resets
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# ===========================================================================
# Cell kinds
# ===========================================================================

BITWISE   = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor"}
MUXES     = {"$mux", "$pmux"}
WORDWISE  = {"$add", "$sub", "$mul", "$neg", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
             "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
             "$logic_not", "$logic_and", "$logic_or",
             "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor",
             "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux",
             "$bweqx", "$bwmux"}
LATCHES   = {"$dlatch"}
FLOPS     = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce",
             "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
MEMORIES  = {"$mem_v2"}
NO_OUTPUT = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo"}

FLOP_DATA_PORTS   = ("D", "EN", "SRST")
FLOP_RESET_PORTS  = ("ARST", "ALOAD", "CLR", "SET")
MEMORY_CLOCK_PORTS = ("WR_CLK", "RD_CLK")


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        return int(value, 2) if set(value) <= {"0", "1"} and value else 0
    return int(value)


# ===========================================================================
# Netlist
# ===========================================================================

class Node:
    """One flip-flop cell or one memory"""

    def __init__(self, index, name, cell_name, cell, module):
        self.index        = index
        self.name         = name
        self.cell_name    = cell_name
        self.cell         = cell
        self.module       = module
        self.is_memory    = cell["type"] in MEMORIES
        self.synchronizer = False
        self.clocks       = frozenset()
        self.has_reset    = False
        self.async_roots  = frozenset()
        self.sync_roots   = {}
        self.source_list  = None


class Netlist:

    def __init__(self, netlist_path, top, root, constants):
        data = json.loads(Path(netlist_path).read_text())
        if top not in data.get("modules", {}):
            raise CheckError(f"top module {top} not in {netlist_path}")
        module = data["modules"][top]
        self.root        = Path(root)
        self.cells       = module["cells"]
        self.ports       = module["ports"]
        self.netnames    = module["netnames"]
        self.driver      = {}
        self.input_port  = {}
        self.nodes       = []
        self.node_of     = {}
        self.file_module = {}

        # Primary inputs, one pseudo source for each port
        self.port_names = sorted(self.ports)
        self.port_index = {}
        for port_name in self.port_names:
            port = self.ports[port_name]
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.input_port[bit] = port_name

        # State elements first, so that their indices come before the ports
        for cell_name in sorted(self.cells):
            cell = self.cells[cell_name]
            kind = cell["type"]
            if kind in FLOPS or kind in MEMORIES:
                node = Node(len(self.nodes), self.display_name(cell_name, cell), cell_name, cell,
                            self.module_of(cell))
                self.nodes.append(node)
                self.node_of[cell_name] = node
            elif kind in BITWISE or kind in MUXES or kind in WORDWISE or kind in LATCHES:
                pass
            elif kind in NO_OUTPUT:
                continue
            else:
                raise CheckError(f"unknown cell type {kind} ({cell_name})")

            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {cell_name} has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for offset, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver or bit in self.input_port:
                        raise CheckError(f"net bit {bit} has two drivers ({cell_name})")
                    self.driver[bit] = (cell_name, port, offset)

        for offset, port_name in enumerate(self.port_names):
            self.port_index[port_name] = len(self.nodes) + offset
        if not any(not node.is_memory for node in self.nodes):
            raise CheckError("no flip-flops in the netlist")

        # Constants of the mode, propagated through the logic
        self.tied = {}
        for name, value in constants.items():
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise CheckError(f"tied input {name} is not an input of {top}")
            for bit in self.ports[name]["bits"]:
                self.tied[bit] = value
        self.base_constants = self.propagate({})

    # -----------------------------------------------------------------------
    # Names
    # -----------------------------------------------------------------------

    def display_name(self, cell_name, cell):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        if not cell_name.startswith("$"):
            return cell_name
        outputs = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                outputs.update(bit for bit in bits if isinstance(bit, int))
        for net_name, net in sorted(self.netnames.items()):
            if net.get("hide_name") == 0 and outputs & set(net["bits"]):
                return net_name
        return cell_name

    def module_of(self, cell):
        sources = cell.get("attributes", {}).get("src", "")
        modules = set()
        for source in sources.split("|"):
            file_name = source.rsplit(":", 1)[0]
            if not file_name:
                continue
            if file_name not in self.file_module:
                path = self.root / file_name
                if not path.is_file():
                    raise CheckError(f"source file {file_name} not found under {self.root}")
                names = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE)
                if len(names) != 1:
                    raise CheckError(f"{file_name} holds {len(names)} modules, expected one")
                self.file_module[file_name] = names[0]
            modules.add(self.file_module[file_name])
        if len(modules) != 1:
            raise CheckError(f"cell with source '{sources}' has no single module")
        return modules.pop()

    def bit_name(self, bit):
        for net_name, net in sorted(self.netnames.items()):
            if net.get("hide_name") == 0 and bit in net["bits"]:
                return f"{net_name}[{net['bits'].index(bit)}]"
        return f"net {bit}"

    # -----------------------------------------------------------------------
    # Constants
    # -----------------------------------------------------------------------

    def propagate(self, forced):
        """Constant net bits of the mode"""
        constants = dict(self.tied)
        constants.update(forced)

        readers = {}
        for cell_name, cell in self.cells.items():
            if cell["type"] in BITWISE | MUXES | WORDWISE:
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input":
                        for bit in bits:
                            if isinstance(bit, int):
                                readers.setdefault(bit, set()).add(cell_name)

        pending = [name for name, cell in self.cells.items() if cell["type"] in BITWISE | MUXES | WORDWISE]
        queued = set(pending)
        while pending:
            cell_name = pending.pop()
            queued.discard(cell_name)
            cell = self.cells[cell_name]
            outputs = cell["connections"]["Y"]
            for bit, value in zip(outputs, self.evaluate(cell, constants)):
                if value is None or not isinstance(bit, int) or bit in constants:
                    continue
                if bit in forced:
                    continue
                constants[bit] = value
                for reader in readers.get(bit, ()):
                    if reader not in queued:
                        queued.add(reader)
                        pending.append(reader)
        return constants

    @staticmethod
    def value(bit, constants):
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else None
        return constants.get(bit)

    def operand(self, cell, port, width, constants):
        bits = cell["connections"].get(port, [])
        signed = parameter(cell, port + "_SIGNED")
        values = [self.value(bit, constants) for bit in bits]
        while len(values) < width:
            values.append(values[-1] if signed and values else 0)
        return values[:width]

    def evaluate(self, cell, constants):
        kind = cell["type"]
        width = len(cell["connections"]["Y"])
        if kind in ("$buf", "$pos"):
            return self.operand(cell, "A", width, constants)
        if kind == "$not":
            return [None if a is None else 1 - a for a in self.operand(cell, "A", width, constants)]
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a_values = self.operand(cell, "A", width, constants)
            b_values = self.operand(cell, "B", width, constants)
            return [self.gate(kind, a, b) for a, b in zip(a_values, b_values)]
        if kind == "$mux":
            select = self.value(cell["connections"]["S"][0], constants)
            a_values = [self.value(bit, constants) for bit in cell["connections"]["A"]]
            b_values = [self.value(bit, constants) for bit in cell["connections"]["B"]]
            if select == 0:
                return a_values
            if select == 1:
                return b_values
            return [a if a is not None and a == b else None for a, b in zip(a_values, b_values)]
        if kind == "$pmux":
            selects = [self.value(bit, constants) for bit in cell["connections"]["S"]]
            if None in selects or sum(selects) > 1:
                return [None] * width
            if sum(selects) == 0:
                return [self.value(bit, constants) for bit in cell["connections"]["A"]]
            chosen = selects.index(1)
            return [self.value(bit, constants) for bit in cell["connections"]["B"][chosen * width:(chosen + 1) * width]]
        if kind in ("$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and", "$logic_and", "$logic_or"):
            result = self.logic(kind, cell, constants)
            return [result] + [0 if result is not None else None] * (width - 1)
        if kind in ("$eq", "$ne"):
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            pairs = list(zip(self.operand(cell, "A", size, constants), self.operand(cell, "B", size, constants)))
            if any(a is not None and b is not None and a != b for a, b in pairs):
                equal = 0
            elif all(a is not None and b is not None for a, b in pairs):
                equal = 1
            else:
                return [None] * width
            result = equal if kind == "$eq" else 1 - equal
            return [result] + [0] * (width - 1)
        return [None] * width

    @staticmethod
    def gate(kind, a, b):
        if kind == "$and":
            if a == 0 or b == 0:
                return 0
            return 1 if a == 1 and b == 1 else None
        if kind == "$or":
            if a == 1 or b == 1:
                return 1
            return 0 if a == 0 and b == 0 else None
        if a is None or b is None:
            return None
        return a ^ b if kind == "$xor" else 1 - (a ^ b)

    def logic(self, kind, cell, constants):
        def any_set(port):
            values = [self.value(bit, constants) for bit in cell["connections"][port]]
            if 1 in values:
                return 1
            return 0 if None not in values else None

        def all_set(port):
            values = [self.value(bit, constants) for bit in cell["connections"][port]]
            if 0 in values:
                return 0
            return 1 if None not in values else None

        if kind in ("$reduce_or", "$reduce_bool"):
            return any_set("A")
        if kind == "$reduce_and":
            return all_set("A")
        if kind == "$logic_not":
            a = any_set("A")
            return None if a is None else 1 - a
        a, b = any_set("A"), any_set("B")
        if kind == "$logic_and":
            if a == 0 or b == 0:
                return 0
            return 1 if a == 1 and b == 1 else None
        if a == 1 or b == 1:
            return 1
        return 0 if a == 0 and b == 0 else None

    # -----------------------------------------------------------------------
    # Combinational fan-in
    # -----------------------------------------------------------------------

    def inputs_of(self, bit, constants):
        """Deciding inputs of a combinational bit"""
        cell_name, _, offset = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            found = []
            for name in ("A", "B"):
                if name not in connections:
                    continue
                bits = connections[name]
                if offset < len(bits):
                    found.append(bits[offset])
                elif parameter(cell, name + "_SIGNED") and bits:
                    found.append(bits[-1])
            return found
        if kind == "$mux":
            select = connections["S"][0]
            value = self.value(select, constants)
            if value == 0:
                return [connections["A"][offset]]
            if value == 1:
                return [connections["B"][offset]]
            return [select, connections["A"][offset], connections["B"][offset]]
        if kind == "$pmux":
            width = len(connections["Y"])
            found = [connections["A"][offset]]
            for choice, select in enumerate(connections["S"]):
                if self.value(select, constants) == 0:
                    continue
                found.append(select)
                found.append(connections["B"][choice * width + offset])
            return found
        if kind in LATCHES:
            return [connections["D"][offset]] + list(connections["EN"])
        found = []
        for name, bits in connections.items():
            if cell["port_directions"].get(name) == "input":
                found.extend(bits)
        return found

    def sources(self, bits, constants, memo):
        """State elements and ports behind net bits, as a bit mask"""
        mask = 0
        for bit in bits:
            mask |= self.source_mask(bit, constants, memo)
        return mask

    def source_mask(self, start, constants, memo):
        if isinstance(start, str) or start in constants:
            return 0
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            if not expanded:
                if bit in self.input_port:
                    memo[bit] = 1 << self.port_index[self.input_port[bit]]
                    continue
                if bit not in self.driver:
                    raise CheckError(f"{self.bit_name(bit)} has no driver")
                cell_name, _, _ = self.driver[bit]
                if cell_name in self.node_of:
                    memo[bit] = 1 << self.node_of[cell_name].index
                    continue
                if bit in active:
                    raise CheckError(f"combinational loop through {self.bit_name(bit)}")
                active.add(bit)
                stack.append((bit, True))
                for child in self.inputs_of(bit, constants):
                    if isinstance(child, int) and child not in constants and child not in memo:
                        if child in active:
                            raise CheckError(f"combinational loop through {self.bit_name(child)}")
                        stack.append((child, False))
                continue
            mask = 0
            for child in self.inputs_of(bit, constants):
                if isinstance(child, int) and child not in constants:
                    mask |= memo[child]
            memo[bit] = mask
            active.discard(bit)
        return memo[start]

    @staticmethod
    def members(mask):
        while mask:
            lowest = mask & -mask
            yield lowest.bit_length() - 1
            mask ^= lowest

    def canonical(self, bit):
        while isinstance(bit, int) and bit in self.driver:
            cell_name, _, offset = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] not in ("$buf", "$pos"):
                break
            source = cell["connections"]["A"]
            if offset >= len(source):
                break
            bit = source[offset]
        return bit


# ===========================================================================
# Reset structure
# ===========================================================================

class Check:

    def __init__(self, netlist, resets, clocks, synchronizers):
        self.netlist       = netlist
        self.resets        = resets
        self.clocks        = clocks
        self.synchronizers = synchronizers
        self.memo          = {}
        self.constants     = netlist.base_constants
        self.port_of_index = {index: name for name, index in netlist.port_index.items()}

        for node in netlist.nodes:
            node.synchronizer = node.module in synchronizers
            node.input_bits   = self.input_bits(node)
            node.reset_bits   = self.reset_bits(node)
            node.fanin        = netlist.sources(node.input_bits, self.constants, self.memo)
            node.reset_fanin  = netlist.sources(node.reset_bits, self.constants, self.memo)
            node.has_reset    = node.reset_fanin != 0
            node.clocks       = self.clocks_of(node)

        self.async_memo = {}
        self.sync_memo  = {}
        for node in netlist.nodes:
            node.async_roots = self.async_roots_of(node, set())
            node.sync_roots  = self.sync_roots_of(node, set())

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------

    def input_bits(self, node):
        cell = node.cell
        bits = []
        if node.is_memory:
            for port, port_bits in cell["connections"].items():
                if port == "RD_ARST":
                    if any(self.netlist.value(bit, self.constants) != 0 for bit in port_bits):
                        raise CheckError(f"memory {node.name} has a read port with an asynchronous reset")
                    continue
                if cell["port_directions"].get(port) == "input":
                    bits.extend(port_bits)
            return bits
        for port in FLOP_DATA_PORTS + ("CLK",):
            bits.extend(cell["connections"].get(port, []))
        return bits

    def reset_bits(self, node):
        if node.is_memory:
            return []
        cell = node.cell
        if cell["type"] in ("$aldff", "$aldffe"):
            load_fixed = all(self.netlist.value(bit, self.constants) is not None for bit in cell["connections"]["ALOAD"])
            data_fixed = all(self.netlist.value(bit, self.constants) is not None for bit in cell["connections"]["AD"])
            if not load_fixed and not data_fixed:
                raise CheckError(f"{node.name} loads data asynchronously")
        bits = []
        for port in FLOP_RESET_PORTS:
            bits.extend(cell["connections"].get(port, []))
        return bits

    def reset_value(self, node, offset):
        cell = node.cell
        if cell["type"] in ("$aldff", "$aldffe"):
            return self.netlist.value(cell["connections"]["AD"][offset], self.constants)
        if cell["type"] in ("$adff", "$adffe"):
            return (parameter(cell, "ARST_VALUE") >> offset) & 1
        return None

    def clocks_of(self, node):
        if node.is_memory:
            bits = []
            for port in MEMORY_CLOCK_PORTS:
                bits.extend(node.cell["connections"].get(port, []))
        else:
            bits = node.cell["connections"]["CLK"]
        mask = self.netlist.sources(bits, self.constants, self.memo)
        found = {self.port_of_index[index] for index in self.netlist.members(mask) if index in self.port_of_index}
        found &= set(self.clocks)
        if not node.is_memory and len(found) != 1:
            raise CheckError(f"{node.name} is clocked by {sorted(found) or 'no clock port'}")
        if node.is_memory and not found:
            raise CheckError(f"memory {node.name} has no clock port")
        return frozenset(found)

    # -----------------------------------------------------------------------
    # Reset roots
    # -----------------------------------------------------------------------

    def reset_sources(self, node):
        registers, ports = [], []
        for index in self.netlist.members(node.reset_fanin):
            if index in self.port_of_index:
                port = self.port_of_index[index]
                if port not in self.resets:
                    raise CheckError(f"reset of {node.name} comes from input {port}, which is not a reset")
                ports.append(port)
            else:
                source = self.netlist.nodes[index]
                if source.is_memory:
                    raise CheckError(f"reset of {node.name} comes from memory {source.name}")
                registers.append(source)
        return registers, ports

    def async_roots_of(self, node, visiting):
        if node.index in self.async_memo:
            return self.async_memo[node.index]
        if node.index in visiting:
            raise CheckError(f"reset loop through {node.name}")
        visiting.add(node.index)
        registers, ports = self.reset_sources(node)
        roots = set(ports)
        for source in registers:
            roots |= self.async_roots_of(source, visiting)
        visiting.discard(node.index)
        self.async_memo[node.index] = frozenset(roots)
        return self.async_memo[node.index]

    def sync_roots_of(self, node, visiting):
        """Resets through synchronizer stages, as root: (clock, stages)"""
        if node.index in self.sync_memo:
            return self.sync_memo[node.index]
        if node.index in visiting:
            raise CheckError(f"reset loop through {node.name}")
        visiting.add(node.index)
        registers, _ = self.reset_sources(node)
        roots = {}
        for source in registers:
            for root, found in self.sync_roots_of(source, visiting).items():
                self.merge(roots, root, found)
            if source.synchronizer:
                for root, found in self.sampled_roots(source, visiting).items():
                    self.merge(roots, root, found)
        for root in self.async_roots_of(node, set()):
            roots.pop(root, None)
        visiting.discard(node.index)
        self.sync_memo[node.index] = roots
        return roots

    def sampled_roots(self, node, visiting):
        """Resets that a synchronizer flip-flop samples through its data pin,
        from a reset port or from an earlier synchronizer stage that the reset
        clears at once."""
        roots = {}
        (clock,) = node.clocks
        data_bits = node.cell["connections"]["D"]
        mask = self.netlist.sources(data_bits, self.constants, self.memo)
        for index in self.netlist.members(mask):
            if index in self.port_of_index:
                port = self.port_of_index[index]
                if port in self.resets:
                    self.merge(roots, port, (clock, 1))
                continue
            source = self.netlist.nodes[index]
            if source is node or not source.synchronizer or source.clocks != node.clocks:
                continue
            for root in self.async_roots_of(source, set()):
                self.merge(roots, root, (clock, 1))
            if source.index in visiting:
                raise CheckError(f"synchronizer loop through {source.name}")
            visiting.add(source.index)
            for root, (_, stages) in self.sampled_roots(source, visiting).items():
                self.merge(roots, root, (clock, stages + 1))
            visiting.discard(source.index)
        return roots

    @staticmethod
    def merge(roots, root, found):
        if root not in roots or roots[root][1] < found[1]:
            roots[root] = found

    def domain(self, node):
        words = sorted(node.async_roots) or ["none"]
        text = " ".join(words)
        for root, (clock, stages) in sorted(node.sync_roots.items()):
            text += f", {root} after {stages} {clock} stages"
        return text

    def clear_edge(self, node, root):
        """Latest edge after which a reset assertion of root holds the node
        cleared, counted on the node's clock from the first edge that can see
        the assertion, or None where root does not clear it."""
        if root in node.async_roots:
            return 0
        if root in node.sync_roots:
            clock, stages = node.sync_roots[root]
            if frozenset([clock]) == node.clocks:
                return stages + 1
        return None

    # =======================================================================
    # Crossings
    # =======================================================================

    def disturbances(self, source, destination, taint, transient):
        """Resets that change a source off the destination's clock"""
        found = []
        if source.index in self.port_of_index:
            return found
        for root in source.async_roots:
            found.append((root, "reset"))
        for root, (clock, _) in source.sync_roots.items():
            if frozenset([clock]) != destination.clocks:
                found.append((root, "reset"))
        if source.synchronizer:
            return found
        for root in taint[source.index]:
            found.append((root, "garbage"))
        for root in transient[source.index]:
            found.append((root, "capture"))
        return found

    def source_nodes(self, node):
        if node.source_list is None:
            node.source_list = [self.netlist.nodes[index] for index in self.netlist.members(node.fanin)
                                if index not in self.port_of_index]
        return node.source_list

    def reset_ports_as_data(self, node):
        return [self.port_of_index[index] for index in self.netlist.members(node.fanin)
                if self.port_of_index.get(index) in self.resets]

    def run(self):
        nodes = self.netlist.nodes
        taint     = {node.index: set() for node in nodes}
        transient = {node.index: set() for node in nodes}
        self.taint     = taint
        self.transient = transient
        self.guards    = {}

        changed = True
        while changed:
            changed = False
            for node in nodes:
                if node.synchronizer:
                    continue
                for root, kind, source in self.incoming(node, taint, transient):
                    verdict = self.judge(node, root, kind, source)
                    if verdict == "transient" and root not in transient[node.index]:
                        transient[node.index].add(root)
                        changed = True
                    if verdict == "taint" and root not in taint[node.index]:
                        taint[node.index].add(root)
                        changed = True

        # Hold-offs are judged again on the final corruption sets
        self.guards = {}
        findings = {}
        held = []
        for node in nodes:
            if node.synchronizer:
                continue
            for root, kind, source in self.incoming(node, taint, transient):
                verdict = self.judge(node, root, kind, source)
                if verdict == "flag":
                    findings.setdefault((node.index, root), []).append((source, kind))
                elif verdict == "held":
                    held.append((node, root, source))
        return findings, held, taint, transient

    def incoming(self, node, taint, transient):
        for port in self.reset_ports_as_data(node):
            yield port, "reset", None
        for source in self.source_nodes(node):
            for root, kind in self.disturbances(source, node, taint, transient):
                yield root, kind, source

    def judge(self, node, root, kind, source):
        if root in node.async_roots:
            return "safe"
        edge = self.clear_edge(node, root)
        if edge is not None:
            return "transient"
        if kind == "capture" and self.held_off(source, node, root):
            return "held"
        return "taint" if not node.has_reset else "flag"

    # -----------------------------------------------------------------------
    # Hold-off of a corrupted capture
    # -----------------------------------------------------------------------

    def load_enable(self, node):
        """Common load enable of every bit, active high"""
        netlist = self.netlist
        connections = node.cell["connections"]
        if node.is_memory or "D" not in connections:
            return None
        enables = set()
        for offset, bit in enumerate(connections["D"]):
            bit = netlist.canonical(bit)
            if not isinstance(bit, int) or bit not in netlist.driver:
                return None
            cell_name, _, mux_offset = netlist.driver[bit]
            cell = netlist.cells[cell_name]
            if cell["type"] != "$mux":
                return None
            hold = netlist.canonical(cell["connections"]["A"][mux_offset])
            if hold != netlist.canonical(connections["Q"][offset]):
                return None
            enables.add(netlist.canonical(cell["connections"]["S"][0]))
        return enables.pop() if len(enables) == 1 else None

    def delay_stages(self, bit, enable, root, depth=0):
        """Stages and latest clear edge of a chain of flip-flops that copies a
        load enable unchanged to an output bit, each clearing to 0 on root,
        or None."""
        netlist = self.netlist
        bit = netlist.canonical(bit)
        if depth > 8 or not isinstance(bit, int) or bit not in netlist.driver:
            return None
        cell_name, port, offset = netlist.driver[bit]
        if cell_name not in netlist.node_of or port != "Q":
            return None
        stage = netlist.node_of[cell_name]
        if stage.is_memory or stage.synchronizer or stage.cell["type"] not in ("$aldff", "$adff", "$dff"):
            return None
        edge = self.clear_edge(stage, root)
        if edge is None or self.reset_value(stage, offset) != 0:
            return None
        if root in self.taint[stage.index] or root in self.transient[stage.index]:
            return None
        data = netlist.canonical(stage.cell["connections"]["D"][offset])
        if data == enable:
            return 1, edge
        before = self.delay_stages(data, enable, root, depth + 1)
        if before is None:
            return None
        return before[0] + 1, max(before[1], edge)

    def held_off(self, capture, node, root):
        """A register may load a capture that a reset of root can corrupt
        only if, with every hold-off stage of that capture at its reset
        value, its next state does not depend on the capture."""
        key = (capture.index, node.index, root)
        if key in self.guards:
            return self.guards[key] is not None
        self.guards[key] = None
        enable = self.load_enable(capture)
        if enable is None:
            return False

        forced = {}
        stages_found = []
        for candidate in self.netlist.nodes:
            if candidate.is_memory or candidate.synchronizer:
                continue
            for offset, bit in enumerate(candidate.cell["connections"]["Q"]):
                chain = self.delay_stages(bit, enable, root)
                if chain is None:
                    continue
                stages, edge = chain
                if edge > stages:
                    continue
                forced[bit] = 0
                stages_found.append((candidate, offset, stages))
        if not forced:
            return False

        constants = self.netlist.propagate(forced)
        mask = self.netlist.sources(node.input_bits, constants, {})
        if mask >> capture.index & 1:
            return False
        self.guards[key] = stages_found
        return True


# ===========================================================================
# Report
# ===========================================================================

def report(check, findings, held, taint, transient, tied):
    netlist = check.netlist
    nodes = netlist.nodes
    flops = [node for node in nodes if not node.is_memory]
    synchronizer_flops = [node for node in flops if node.synchronizer]
    memories = [node for node in nodes if node.is_memory]
    mode = ", ".join(f"{name} {value}" for name, value in sorted(tied.items()))

    print(f"Reset crossings in the functional mode ({mode})")
    print()
    print(f"Flip-flop cells     {len(flops):6d}  ({sum(len(n.cell['connections']['Q']) for n in flops)} bits)")
    print(f"In synchronizers    {len(synchronizer_flops):6d}")
    print(f"Memories            {len(memories):6d}")
    print()

    domains = {}
    for node in flops:
        if node.has_reset:
            key = (node.async_roots, tuple(sorted(node.sync_roots.items())))
            domains.setdefault(key, []).append(node)
    print("Reset domains (asserted at once, or after synchronizer stages)")
    for _, members in sorted(domains.items(), key=lambda item: -len(item[1])):
        print(f"  {len(members):5d}  {check.domain(members[0])}")
    without = [node for node in nodes if not node.has_reset]
    print(f"  {len(without):5d}  no reset (flip-flops and memories)")
    print()

    resets = sorted({root for roots in list(taint.values()) + list(transient.values()) for root in roots})
    print("State that a reset can corrupt, by reset")
    for root in resets:
        corrupted = sum(1 for roots in taint.values() if root in roots)
        cleared = sum(1 for roots in transient.values() if root in roots)
        print(f"  {root:12s}  {corrupted:5d} without reset, {cleared:3d} cleared later by it")
    print()

    if held:
        print("Captures held off until their reset clears them")
        for node, root, source in sorted(held, key=lambda item: (item[0].name, item[1], item[2].name)):
            stages = check.guards[(source.index, node.index, root)]
            names = sorted({f"{stage.name}[{offset}]" for stage, offset, _ in stages})
            depth = min(count for _, _, count in stages)
            print(f"  HELD {node.name} loads {source.name} on {root} "
                  f"only through {', '.join(names)} ({depth} stages)")
        print()

    if findings:
        for (index, root), sources in sorted(findings.items(), key=lambda item: (nodes[item[0][0]].name, item[0][1])):
            node = nodes[index]
            clock = " ".join(sorted(node.clocks))
            print(f"FAIL {node.name}: {root} asserts a source while it is loaded")
            print(f"     destination  {clock}, reset {check.domain(node)}")
            for source, kind in sorted(sources, key=lambda item: (item[0].name if item[0] else "", item[1])):
                if source is None:
                    print(f"     source       input {root} used as data")
                    continue
                source_clock = " ".join(sorted(source.clocks))
                what = {"reset": "cleared by", "garbage": "no reset, corrupted by",
                        "capture": "capture without hold-off, corrupted by"}[kind]
                print(f"     source       {source.name} ({source_clock}, reset {check.domain(source)}), "
                      f"{what} {root}")
        print()

    flagged = sorted({nodes[index].name for index, _ in findings})
    if flagged:
        print(f"RESET CROSSINGS FAIL: {len(flagged)} register{'s' if len(flagged) != 1 else ''}")
        return 1
    print("RESET CROSSINGS PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Report registers that load across asynchronous resets.")
    parser.add_argument("--netlist", required=True, help="flattened netlist in JSON")
    parser.add_argument("--design", required=True, help="design description in JSON")
    parser.add_argument("--root", default=".", help="folder that source paths in the netlist are relative to")
    parser.add_argument("--synchronizer", action="append", default=[], help="synchronizer module")
    parser.add_argument("--tie", action="append", default=[], help="input tied in the mode, as NAME=VALUE")
    options = parser.parse_args()

    try:
        design = json.loads(Path(options.design).read_text())
        resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
        clocks = [entry["port"] for entry in design["clocks"]]
        tied = {}
        for entry in options.tie:
            name, _, value = entry.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"tie {entry} is not NAME=0 or NAME=1")
            tied[name] = int(value)
        if not options.synchronizer:
            raise CheckError("no synchronizer module given")

        netlist = Netlist(options.netlist, design["top"], options.root, tied)
        modules = {node.module for node in netlist.nodes}
        for name in options.synchronizer:
            if name not in modules:
                raise CheckError(f"synchronizer module {name} holds no flip-flop in the netlist")
        check = Check(netlist, resets, clocks, set(options.synchronizer))
        findings, held, taint, transient = check.run()
        return report(check, findings, held, taint, transient, tied)
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"ERROR {error}")
        print("RESET CROSSINGS FAIL: the check did not complete")
        return 2


if __name__ == "__main__":
    sys.exit(main())
