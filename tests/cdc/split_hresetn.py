#!/usr/bin/env python3
"""Write a copy of the register block in which each group of fabric registers
reads hresetn through its own delay, for the crossing stress test's build."""

import argparse
import re
import sys

PIN = "hresetn"

# register groups, in the bit order of hresetn_views
GROUPS = ["address", "direction", "write_data", "request", "state", "hold"]

TARGET_GROUPS = {
    "request_address_q": "address",
    "request_write_q": "direction",
    "request_wdata_q": "write_data",
    "request_h_q": "request",
    "confirmed_q": "request",
    "ahb_state_q": "state",
    "hreadyout_q": "state",
    "hresp_q": "state",
    "hrdata_q": "state",
    "err_h_q": "state",
    "answered_q": "state",
    "irq_status_q": "state",
    "irq_enable_q": "state",
    "event_seen_h_q": "state",
    "irq_q": "state",
    # the address phase, in the same block as the request registers
    "address_q": "state",
    "write_q": "state",
    "wdata_q": "state",
    "fabric_hold_q": "hold",
    "release_armed_q": "hold",
}

# synchronizers on hclk whose reset follows the pin
INSTANCE_GROUPS = {
    "u_ack_sync": "state",
    "u_event_sync": "state",
    "u_rst_n_sync": "state",
}

# synchronizers that take the pin itself, with the jitter model's path delay
RAW_SYNCHRONIZERS = {"u_hresetn_sync"}

# bus outputs that follow the pin at once
RAW_OUTPUTS = {"ahb_hreadyout", "ahb_hresp", "irq"}

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \d[\w']*
  | '[sS]?[bodhBODH][0-9a-fA-FxXzZ_]+
  | '[01xzXZ]
  | [A-Za-z_$][\w$]*
  | ===|!==|==|!=|<=|>=|<<|>>|&&|\|\||\+:|-:|::
  | .
""", re.VERBOSE | re.DOTALL)

OPENERS = {"begin": "end", "case": "endcase", "casez": "endcase", "casex": "endcase",
           "function": "endfunction", "task": "endtask", "generate": "endgenerate", "fork": "join"}
CLOSERS = {"end", "endcase", "endfunction", "endtask", "endgenerate", "join", "join_any", "join_none"}


class SplitError(Exception):
    pass


def is_word(token):
    return re.fullmatch(r"[A-Za-z_$][\w$]*", token) is not None


def is_blank(token):
    return token.isspace() or token.startswith("//") or token.startswith("/*")


def tokenize(text):
    return [match.group(0) for match in TOKEN.finditer(text)]


def words(tokens):
    return [token for token in tokens if not is_blank(token)]


def next_word(tokens, index):
    for token in tokens[index:]:
        if not is_blank(token):
            return token
    return None


def split_items(tokens):
    """Split module items at depth 0: a semicolon, or the end of a block that
    is not followed by else."""
    items = []
    current = []
    paren = 0
    block = 0
    for index, token in enumerate(tokens):
        current.append(token)
        if token in "([{":
            paren += 1
        elif token in ")]}":
            paren -= 1
        elif token in OPENERS:
            block += 1
        elif token in CLOSERS:
            block -= 1
            if block == 0 and paren == 0 and next_word(tokens, index + 1) != "else":
                if next_word(tokens, index + 1) == ":":
                    raise SplitError("a labelled end, which is not read: " + "".join(current).strip()[:80])
                items.append(current)
                current = []
        elif token == ";" and paren == 0 and block == 0:
            items.append(current)
            current = []
    if words(current):
        raise SplitError("text after the last module item: " + "".join(current).strip()[:80])
    items.append(current)
    return items


def kind_of(item):
    body = words(item)
    if not body:
        return "blank"
    first = body[0]
    if first in ("assign", "always_ff", "always_comb", "always", "always_latch", "initial", "final",
                 "function", "task", "for", "if", "generate", "typedef", "localparam", "parameter"):
        return first
    if first in ("logic", "wire", "reg", "bit", "int", "integer", "real") or first.endswith("_t"):
        return "declaration"
    if len(body) >= 3 and is_word(body[1]) and body[2] == "(" or len(body) >= 2 and body[1] == "#":
        return "instance"
    return "other"


def names_in(tokens):
    return {token for token in tokens if is_word(token)}


def rename(tokens, mapping):
    return [mapping.get(token, token) for token in tokens]


def assign_target(item):
    body = words(item)
    if body[0] != "assign" or not is_word(body[1]):
        raise SplitError("cannot read the target of: " + "".join(item).strip()[:80])
    return body[1]


def nonblocking_targets(item):
    """Return the targets of <= in an always_ff block, and their token positions."""
    targets = []
    depth = 0
    for index, token in enumerate(item):
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == "<=" and depth == 0:
            back = index - 1
            while back >= 0 and is_blank(item[back]):
                back -= 1
            while back >= 0 and item[back] == "]":
                level = 0
                while back >= 0:
                    if item[back] == "]":
                        level += 1
                    elif item[back] == "[":
                        level -= 1
                        if level == 0:
                            break
                    back -= 1
                back -= 1
                while back >= 0 and is_blank(item[back]):
                    back -= 1
            if back < 0 or not is_word(item[back]):
                raise SplitError("cannot read the target of a <= in: " + "".join(item).strip()[:80])
            before = back - 1
            while before >= 0 and is_blank(item[before]):
                before -= 1
            if before < 0 or item[before] not in (";", "begin", "else", ")", ":", "end"):
                raise SplitError("a <= that is not a statement in: " + "".join(item).strip()[:80])
            targets.append((item[back], back))
    return targets


def clock_of(item):
    body = words(item)
    if body[:4] != ["always_ff", "@", "(", "posedge"]:
        raise SplitError("an always_ff block without a single rising clock: " + "".join(item).strip()[:80])
    return body[4]


def instance_name(item):
    body = words(item)
    index = 1
    if body[1] == "#":
        level = 0
        index = 2
        while index < len(body):
            if body[index] == "(":
                level += 1
            elif body[index] == ")":
                level -= 1
                if level == 0:
                    break
            index += 1
        index += 1
    return body[index]


def connections(item):
    """Port connections of an instance as (port, first token, last token) of each expression."""
    result = []
    body_start = None
    name = instance_name(item)
    for position, token in enumerate(item):
        if token == name:
            body_start = position
            break
    index = body_start
    while index < len(item):
        if item[index] == "." and index + 1 < len(item) and is_word(item[index + 1]):
            port = item[index + 1]
            open_index = index + 2
            while is_blank(item[open_index]):
                open_index += 1
            if item[open_index] != "(":
                raise SplitError(f"cannot read port {port} of {name}")
            level = 0
            close_index = open_index
            while close_index < len(item):
                if item[close_index] == "(":
                    level += 1
                elif item[close_index] == ")":
                    level -= 1
                    if level == 0:
                        break
                close_index += 1
            result.append((port, open_index + 1, close_index))
            index = close_index
        index += 1
    return result


def declaration_of(items, name):
    for item in items:
        if kind_of(item) != "declaration":
            continue
        body = words(item)
        if len(body) >= 3 and body[-1] == ";" and body[-2] == name:
            start = next(index for index, token in enumerate(item) if not is_blank(token))
            end = len(item) - 1 - item[::-1].index(name)
            return "".join(token for token in item[start:end] if not is_blank(token) or token.isspace()).strip()
    return None


def port_declaration_of(header, name):
    for line in header.splitlines():
        line = line.split("//")[0]
        if re.search(rf"\b(input|output)\b.*\b{name}\s*,?\s*$", line):
            return line
    return None


def generate_body(item):
    """Tokens of a for-generate's body, between its outer begin and end."""
    start = item.index("begin")
    end = len(item) - 1 - item[::-1].index("end")
    label_end = start + 1
    rest = item[start + 1:end]
    if next_word(rest, 0) == ":":
        colon = rest.index(":")
        label_end = start + 1 + colon + 1
        while is_blank(item[label_end]):
            label_end += 1
        label_end += 1
    return label_end, end


def split(text, source):
    header_match = re.search(r"\bmodule\b", text)
    if not header_match:
        raise SplitError(f"{source}: no module")
    tokens = tokenize(text[header_match.start():])
    level = 0
    header_end = None
    for index, token in enumerate(tokens):
        if token == "(":
            level += 1
        elif token == ")":
            level -= 1
        elif token == ";" and level == 0:
            header_end = index + 1
            break
    end_index = len(tokens) - 1 - tokens[::-1].index("endmodule")
    header = "".join(tokens[:header_end])
    items = split_items(tokens[header_end:end_index])
    if not re.search(rf"\binput\s+logic\s+{PIN}\b", header):
        raise SplitError(f"{source}: no input {PIN}")

    # signals that follow the pin combinationally
    follows = {PIN}
    changed = True
    while changed:
        changed = False
        for item in items:
            kind = kind_of(item)
            if kind == "assign":
                target = assign_target(item)
                if target not in follows and names_in(item[item.index(target) + 1:]) & follows:
                    follows.add(target)
                    changed = True
            elif kind in ("always_comb", "always", "always_latch") and names_in(item) & follows:
                raise SplitError(f"{source}: {PIN} reaches a {kind} block, which cannot be placed")
    combinational = follows - {PIN}

    used = set()
    needed = {group: set() for group in GROUPS}
    out_items = []
    raw_uses = []

    def group_names(group, tokens):
        mapping = {PIN: f"{PIN}_at_{group}"}
        for name in combinational:
            mapping[name] = f"{name}_at_{group}"
        for name in names_in(tokens) & combinational:
            needed[group].add(name)
        return mapping

    def place_instance(item, prefix=""):
        name = instance_name(item)
        new_item = list(item)
        for port, first, last in connections(item):
            expression = item[first:last]
            if not names_in(expression) & follows:
                continue
            if name in RAW_SYNCHRONIZERS:
                if port != "d" or words(expression) not in ([PIN], ["~", PIN]):
                    raise SplitError(f"{source}: {PIN} reaches port {port} of {name}, which cannot be placed")
                raw_uses.append(f"{prefix}{name}.{port}")
                continue
            group = INSTANCE_GROUPS.get(name)
            if group is None:
                raise SplitError(f"{source}: {PIN} reaches port {port} of {name}, which has no group")
            used.add(group)
            new_item[first:last] = rename(expression, group_names(group, expression))
        return new_item

    for item in items:
        kind = kind_of(item)
        touches = bool(names_in(item) & follows)
        if kind == "assign":
            target = assign_target(item)
            if target in combinational:
                if port_declaration_of(header, target):
                    if target not in RAW_OUTPUTS:
                        raise SplitError(f"{source}: {PIN} reaches output {target}, which cannot be placed")
                    raw_uses.append(target)
                out_items.append(("assign", target, item))
                continue
            out_items.append(("plain", None, item))
        elif not touches or kind in ("declaration", "blank"):
            out_items.append(("plain", None, item))
        elif kind == "always_ff":
            clock = clock_of(item)
            if clock != "hclk":
                raise SplitError(f"{source}: {PIN} reaches an always_ff block on {clock}, which cannot be placed")
            targets = nonblocking_targets(item)
            groups = []
            for target, _ in targets:
                group = TARGET_GROUPS.get(target)
                if group is None:
                    raise SplitError(f"{source}: {PIN} reaches register {target}, which has no group")
                if group not in groups:
                    groups.append(group)
            copies = []
            for group in groups:
                copy = list(item)
                for target, position in targets:
                    if TARGET_GROUPS[target] != group:
                        copy[position] = f"{target}_unused_at_{group}"
                copies.append((group, rename_keeping(copy, group_names(group, item),
                                                     {position for _, position in targets})))
                used.add(group)
            unused = [(group, sorted({target for target, _ in targets if TARGET_GROUPS[target] != group}))
                      for group, _ in copies]
            out_items.append(("split", unused, copies))
        elif kind == "instance":
            out_items.append(("plain", None, place_instance(item)))
        elif kind == "for":
            first, last = generate_body(item)
            inner = split_items(item[first:last])
            placed = []
            for inner_item in inner:
                inner_kind = kind_of(inner_item)
                if not names_in(inner_item) & follows:
                    placed.extend(inner_item)
                elif inner_kind == "instance":
                    placed.extend(place_instance(inner_item, "generate "))
                else:
                    raise SplitError(f"{source}: {PIN} reaches a {inner_kind} in a generate loop, which cannot be placed")
            out_items.append(("plain", None, item[:first] + placed + item[last:]))
        else:
            raise SplitError(f"{source}: {PIN} reaches a {kind} item, which cannot be placed: "
                             + "".join(item).strip()[:80])

    if not used:
        raise SplitError(f"{source}: {PIN} reaches no fabric register")

    # close the needed combinational copies over their own inputs
    assigns = {target: item for kind, target, item in out_items if kind == "assign"}
    for group in GROUPS:
        pending = list(needed[group])
        while pending:
            name = pending.pop()
            for inner in names_in(assigns[name][assigns[name].index(name) + 1:]) & combinational:
                if inner not in needed[group]:
                    needed[group].add(inner)
                    pending.append(inner)

    declarations = {}
    for kind, data, _ in out_items:
        if kind == "split":
            for group, unused in data:
                for target in unused:
                    declarations.setdefault(target, []).append(f"{target}_unused_at_{group}")
    for group in GROUPS:
        for name in needed[group]:
            declarations.setdefault(name, []).append(f"{name}_at_{group}")

    output = ["`timescale 1ns / 1ps\n",
              f"// written by tests/cdc/split_hresetn.py from {source} for the crossing stress test\n",
              header, "\n", arrival_model(used), "\n"]
    for kind, data, item in out_items:
        if kind == "split":
            start = next(index for index, token in enumerate(item[0][1]) if is_word(token))
            output.append("".join(item[0][1][:start]).rstrip(" "))
            for group, copy in item:
                output.append(f"  // registers of group {group}\n  ")
                output.append("".join(copy[start:]).strip())
                output.append("\n")
            continue
        text = "".join(item)
        output.append(text)
        if kind == "assign" and data not in RAW_OUTPUTS:
            for group in GROUPS:
                if data in needed[group]:
                    copy = rename(item[item.index(data):], group_names(group, item))
                    copy[0] = f"{data}_at_{group}"
                    output.append(f"\n  assign {''.join(copy).strip()}")
        if kind_of(item) == "declaration":
            name = words(item)[-2]
            for copy_name in declarations.pop(name, []):
                output.append(f"\n  {declaration_of(items, name)} {copy_name};")
    for name, copies in declarations.items():
        declared = port_declaration_of(header, name)
        raise SplitError(f"{source}: no declaration to copy for {name}"
                         + (" (it is a port)" if declared else ""))
    output.append("\nendmodule\n")
    return "".join(output), sorted(used, key=GROUPS.index), raw_uses


def rename_keeping(tokens, mapping, keep):
    return [token if index in keep else mapping.get(token, token) for index, token in enumerate(tokens)]


def arrival_model(used):
    lines = ["  // arrival of hresetn at each group of fabric registers. every fall draws a",
             "  // new delay for each group of 0 to hresetn_skew_ps, so that an edge can",
             "  // find the pin high at one group and low at another",
             "  int unsigned hresetn_skew_ps = 50;",
             "  int unsigned hresetn_random;"]
    for group in GROUPS:
        lines.append(f"  int unsigned hresetn_delay_ps_at_{group} = 0;")
        lines.append(f"  logic {PIN}_at_{group} = 1'b0;")
    lines.append(f"  logic [{len(GROUPS) - 1}:0] hresetn_views;")
    lines.append(f"  logic [{len(GROUPS) - 1}:0] hresetn_groups_used;")
    lines.append("  assign hresetn_views = {" + ", ".join(f"{PIN}_at_{group}" for group in reversed(GROUPS)) + "};")
    mask = "".join("1" if group in used else "0" for group in reversed(GROUPS))
    lines.append(f"  assign hresetn_groups_used = {len(GROUPS)}'b{mask};")
    lines += ["",
              "  initial begin",
              "    int unsigned seed;",
              "    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;",
              "    void'($value$plusargs(\"hresetn_skew_ps=%d\", hresetn_skew_ps));",
              "    hresetn_random = 32'h6a09e667 ^ (seed * 32'h9e3779b9);",
              "    if (hresetn_random == 0) hresetn_random = 1;",
              "  end",
              "",
              "  function automatic int unsigned hresetn_draw();",
              "    hresetn_random ^= hresetn_random << 13;",
              "    hresetn_random ^= hresetn_random >> 17;",
              "    hresetn_random ^= hresetn_random << 5;",
              "    return hresetn_random % (hresetn_skew_ps + 1);",
              "  endfunction",
              "",
              f"  always @({PIN}) begin",
              f"    if (!{PIN}) begin"]
    for group in GROUPS:
        lines.append(f"      hresetn_delay_ps_at_{group} = hresetn_draw();")
    lines.append("    end")
    for group in GROUPS:
        lines.append(f"    {PIN}_at_{group} <= #(real'(hresetn_delay_ps_at_{group}) / 1000.0) {PIN};")
    lines.append("  end")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the register block")
    parser.add_argument("output", help="the copy to write")
    parser.add_argument("--name", help="the source's name in the copy's first line")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    try:
        copy, used, raw = split(text, arguments.name or arguments.source)
    except SplitError as error:
        print(f"split_hresetn: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(copy)
    print(f"split_hresetn: {arguments.name or arguments.source}: groups {' '.join(used)}; "
          f"the pin itself at {', '.join(raw) if raw else 'no synchronizer or output'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
