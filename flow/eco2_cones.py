# Functional ECO cones

import hashlib
import json
import os
import re
import sys

import odb

start_path = os.environ["ECO_START"]
base_path = os.environ["ECO_BASE_NETLIST"]
netlist_path = os.environ["ECO_NETLIST"]
cones_path = os.environ["ECO_CONES"]
changed_path = os.environ["ECO_CHANGED"]
gate_limit = int(os.environ.get("ECO_GATE_LIMIT", "400"))
sys.setrecursionlimit(200000)

database = odb.dbDatabase.create()
database = odb.read_db(database, start_path)
block = database.getChip().getBlock()
print(f"eco cones: start {start_path}, {len(block.getInsts())} instances")

masters = {}


def master_of(name):
    if name not in masters:
        master = database.findMaster(name)
        if master is None:
            sys.exit(f"eco cones: FAIL, master {name} is not in the start database")
        masters[name] = master
    return masters[name]


def is_output(master_name, pin):
    directions = {mterm.getName(): mterm.getIoType() == "OUTPUT" for mterm in master_of(master_name).getMTerms()}
    if pin not in directions:
        sys.exit(f"eco cones: FAIL, {master_name} has no pin {pin}")
    return directions[pin]


def is_leaf(master_name):
    master = master_of(master_name)
    return master.isSequential() or master.isBlock()


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text).strip()


# Synthesis appends the register's cell type to its name ($_SDFF_PP0_ and so on), and the type can differ between
# two syntheses of the same register, so registers are matched by their name without it
def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(");", text.index("module ")) + 2:text.index("endmodule")]
        if re.search(r"^\s*assign\s", body, flags=re.M):
            sys.exit(f"eco cones: FAIL, {path} has assign statements, which this stage does not read")
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body,
                                                  flags=re.M):
            for name in names.split(","):
                name = net_name(name)
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", flags=re.M | re.S)
        for master_name, name, connections in pattern.findall(body):
            if master_name in ("input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net_name(net)
            self.instances[net_name(name)] = (master_name, pins)
        self.driver = {}
        for name, (master_name, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(master_name, pin):
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.signatures = {}
        self.alias = {}
        self.hidden = set()
        print(f"eco cones: {path}, {len(self.instances)} instances, {len(self.ports)} port bits")

    def leaves(self):
        return {db_name(base_name(name)): name for name, (master_name, pins) in self.instances.items()
                if is_leaf(master_name)}

    # Give a leaf its name in the release, or no name while it is still unmatched
    def leaf_text(self, name, pin):
        key = db_name(base_name(name))
        if key in self.hidden:
            return f"unmatched {self.instances[name][0]} {pin}"
        return f"leaf {self.alias.get(key, key)} {pin}"

    # Name the leaves that a leaf's inputs reach through gates
    def cone_leaves(self, name):
        master_name, pins = self.instances[name]
        front = [value for key, value in pins.items() if not is_output(master_name, key)]
        seen = set()
        found = set()
        while front:
            net = front.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            driver, pin = self.driver[net]
            if driver == "port":
                found.add(f"port {pin}")
                continue
            driver_master, driver_pins = self.instances[driver]
            if is_leaf(driver_master):
                key = db_name(base_name(driver))
                found.add("unmatched" if key in self.hidden else self.alias.get(key, key))
                continue
            front += [value for key, value in driver_pins.items() if not is_output(driver_master, key)]
        return (master_name, tuple(sorted(found)))

    def input_signatures(self, name):
        master_name, pins = self.instances[name]
        return tuple(f"{key}={self.signature(value)}" for key, value in sorted(pins.items())
                     if not is_output(master_name, key))

    # Give a net a signature of the logic that drives it, down to registers, macros, ports and constants. Buffers
    # pass their input's signature, since the flow removes and adds them.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        if re.fullmatch(r"1'b[01]", net):
            text = f"const {net}"
        elif net not in self.driver:
            sys.exit(f"eco cones: FAIL, net {net} has no driver")
        else:
            name, pin = self.driver[net]
            if name == "port":
                text = f"port {pin}"
            else:
                master_name, pins = self.instances[name]
                if is_leaf(master_name):
                    text = self.leaf_text(name, pin)
                elif re.match(r"BUF", master_name):
                    text = None
                    self.signatures[net] = self.signature(pins["A"])
                    return self.signatures[net]
                else:
                    inputs = [f"{key}={self.signature(value)}" for key, value in sorted(pins.items())
                              if not is_output(master_name, key)]
                    text = f"gate {master_name} {pin} " + " ".join(inputs)
        self.signatures[net] = hashlib.sha1(text.encode()).hexdigest()
        return self.signatures[net]


base = Netlist(base_path)
patched = Netlist(netlist_path)

# Index the release's gate outputs by signature, where the gate is still in the start database
reusable = {}
for name, (master_name, pins) in base.instances.items():
    if is_leaf(master_name) or re.match(r"BUF|TIE", master_name):
        continue
    inst = block.findInst(db_name(name))
    if inst is None:
        continue
    for pin, net in pins.items():
        if is_output(master_name, pin):
            reusable.setdefault(base.signature(net), (inst.getName(), pin))
print(f"eco cones: {len(reusable)} gate outputs of the release can be reused")

# Match the leaves (registers and macros) of both netlists and of the database by name
database_leaves = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        key = base_name(inst.getName())
        if key in database_leaves:
            sys.exit(f"eco cones: FAIL, two leaves of the start database are named {key}")
        database_leaves[key] = inst.getName()
base_leaves = base.leaves()
patched_leaves = patched.leaves()

# Pair the leaves whose names differ by their inputs. Synthesis keeps one of several equal registers under any of
# their names, and numbers the registers that it cannot name, so both can change with an unrelated edit. A pair is
# first found with the unmatched leaves unnamed, and then must hold with every pair named.
base_only = sorted(key for key in base_leaves if key not in patched_leaves)
patched_only = sorted(key for key in patched_leaves if key not in base_leaves)
base.hidden = set(base_only)
patched.hidden = set(patched_only)
found = {}
for key in base_only:
    found.setdefault((base.instances[base_leaves[key]][0], base.input_signatures(base_leaves[key])), []).append(key)
pairs = {}
for key in patched_only:
    name = patched_leaves[key]
    candidates = found.get((patched.instances[name][0], patched.input_signatures(name)), [])
    if len(candidates) == 1:
        pairs[key] = candidates[0]
if len(set(pairs.values())) != len(pairs):
    sys.exit("eco cones: FAIL, two leaves of the patched netlist pair with one leaf of the release")

# Pair the rest by the leaves that their inputs reach, where that is unique on both sides. Such a pair's logic may
# differ in form, so its inputs are compared below and copied where they differ.
base.hidden = set(key for key in base_only if key not in pairs.values())
patched.hidden = set(key for key in patched_only if key not in pairs)
patched.alias = dict(pairs)
base_reach = {}
for key in base.hidden:
    base_reach.setdefault(base.cone_leaves(base_leaves[key]), []).append(key)
patched_reach = {}
for key in patched.hidden:
    patched_reach.setdefault(patched.cone_leaves(patched_leaves[key]), []).append(key)
for reach, keys in patched_reach.items():
    if len(keys) == 1 and len(base_reach.get(reach, [])) == 1:
        pairs[keys[0]] = base_reach[reach][0]
        print(f"eco cones: {keys[0]} pairs with {base_reach[reach][0]} by the leaves its inputs reach")
base.hidden = set(key for key in base_only if key not in pairs.values())
patched.hidden = set(key for key in patched_only if key not in pairs)
patched.alias = dict(pairs)
base.signatures = {}
patched.signatures = {}
for key, partner in sorted(pairs.items()):
    print(f"eco cones: {key} is {partner} of the release")
for key in sorted(base.hidden):
    sys.exit(f"eco cones: FAIL, the patch removes the leaf {key}, which this stage does not do")
base.hidden = set()
base.signatures = {}
new_leaves = sorted(patched.hidden)
patched.hidden = set()
patched.signatures = {}
for key in new_leaves:
    patched.alias[key] = key


def release_key(key):
    return pairs.get(key, key)


for key in patched_leaves:
    if key not in new_leaves and release_key(key) not in database_leaves:
        sys.exit(f"eco cones: FAIL, leaf {release_key(key)} is not in the start database")
print(f"eco cones: {len(patched_leaves)} registers and macros, {len(pairs)} paired, new: {' '.join(new_leaves) or 'none'}")

# Copy a cone back to reusable gates, registers, macros, ports and constants
copies = {}


def reference(net):
    signature = patched.signature(net)
    if re.fullmatch(r"1'b[01]", net):
        master_name = "TIEHIx1_ASAP7_75t_R" if net.endswith("1") else "TIELOx1_ASAP7_75t_R"
        pin = "H" if net.endswith("1") else "L"
        name = f"tie{len(copies)}"
        copies[name] = {"master": master_name, "pins": {pin: {"kind": "new", "net": f"{name}_net"}}}
        return {"kind": "new", "net": f"{name}_net"}
    name, pin = patched.driver[net]
    if name == "port":
        return {"kind": "port", "port": pin}
    master_name, pins = patched.instances[name]
    if is_leaf(master_name):
        key = db_name(base_name(name))
        if key in new_leaves:
            return {"kind": "new", "net": net}
        return {"kind": "pin", "instance": database_leaves[release_key(key)], "pin": pin}
    if re.match(r"BUF", master_name):
        return reference(pins["A"])
    if signature in reusable:
        instance, pin = reusable[signature]
        return {"kind": "pin", "instance": instance, "pin": pin}
    if master_name.startswith("TIE"):
        uses = sum(1 for key in copies if key.startswith(name + "_use"))
        copies[f"{name}_use{uses}"] = {"master": master_name, "pins": {pin: {"kind": "new", "net": f"{net}_use{uses}"}}}
        return {"kind": "new", "net": f"{net}_use{uses}"}
    if name not in copies:
        copies[name] = None
        if len(copies) > gate_limit:
            sys.exit(f"eco cones: FAIL, the cones exceed {gate_limit} gates")
        connections = {}
        for key, value in pins.items():
            connections[key] = {"kind": "new", "net": value} if is_output(master_name, key) else reference(value)
        copies[name] = {"master": master_name, "pins": connections}
    return {"kind": "new", "net": net}


# Build each new register and macro, with its clock left to the stage
registers = {}
for key in new_leaves:
    name = patched_leaves[key]
    master_name, pins = patched.instances[name]
    connections = {}
    for pin, net in pins.items():
        if is_output(master_name, pin):
            connections[pin] = {"kind": "new", "net": net}
        elif pin == "CLK":
            connections[pin] = {"kind": "clock", "port": net}
        else:
            connections[pin] = reference(net)
    registers[db_name(name)] = {"master": master_name, "pins": connections}

# Give the changed registers their new cones. Synthesis maps unchanged logic differently from run to run, so the
# registers whose next state the patch changes are listed with it, and the equivalence of the final netlist with the
# patched one shows the list complete.
patterns = [line.split("#")[0].strip() for line in open(changed_path)]
patterns = [pattern for pattern in patterns if pattern]
print(f"eco cones: changed registers from {changed_path}: {' '.join(patterns)}")
sinks = []
for pattern in patterns:
    expression = re.escape(pattern).replace("\\*", ".*")
    matched = [key for key in patched_leaves if re.fullmatch(expression, key.replace("\\", ""))]
    if not matched:
        sys.exit(f"eco cones: FAIL, no register matches {pattern}")
    for key in sorted(matched):
        if key in new_leaves:
            sys.exit(f"eco cones: FAIL, {key} is new, so it need not be listed")
        name = patched_leaves[key]
        master_name, pins = patched.instances[name]
        base_master, base_pins = base.instances[base_leaves[release_key(key)]]
        for pin, net in sorted(pins.items()):
            if is_output(master_name, pin) or pin == "CLK":
                continue
            if patched.signature(net) == base.signature(base_pins[pin]):
                print(f"eco cones: {key} pin {pin} keeps its logic")
                continue
            sinks.append({"instance": database_leaves[release_key(key)], "pin": pin, "reference": reference(net)})
            print(f"eco cones: {key} pin {pin} takes a new cone")

# Drive each output that a new register reaches from its new cone
outputs = {}
for port, direction in sorted(patched.ports.items()):
    if direction != "output":
        continue
    front = [port]
    seen = set()
    reaches = False
    while front and not reaches:
        net = front.pop()
        if net in seen or net not in patched.driver:
            continue
        seen.add(net)
        name, pin = patched.driver[net]
        if name == "port":
            continue
        master_name, pins = patched.instances[name]
        if is_leaf(master_name):
            reaches = db_name(base_name(name)) in new_leaves
            continue
        front += [value for key, value in pins.items() if not is_output(master_name, key)]
    if reaches:
        outputs[port] = reference(port)
        print(f"eco cones: output {port} now comes from a new register")

if not registers and not sinks and not outputs:
    sys.exit("eco cones: FAIL, the patched netlist changes nothing")

# Write the cones
for name, cell in copies.items():
    print(f"eco cones: copy {name} ({cell['master']})")
for name, cell in registers.items():
    print(f"eco cones: register {name} ({cell['master']})")
json.dump({"registers": registers, "gates": copies, "sinks": sinks, "outputs": outputs},
          open(cones_path, "w"), indent=1, sort_keys=True)
print(f"eco cones: wrote {cones_path}, {len(registers)} registers, {len(copies)} gates, {len(sinks)} changed "
      f"inputs, {len(outputs)} outputs")
