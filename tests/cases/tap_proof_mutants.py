# Bad copies of release 2.0's netlist for the tap proof
# Usage: tap_proof_mutants.py NETLIST COPY CASE; prints the edit and fails when the netlist lacks its target.
import re
import sys

good, copy, case = sys.argv[1:]
text = open(good).read()


def statement(pattern):
    """Return the span of the one cell statement that contains the pattern."""
    found = [match.start() for match in re.finditer(pattern, text)]
    if len(found) != 1:
        sys.exit(f"tap_proof_mutants: {len(found)} statements hold {pattern}")
    start = text.rindex(";\n", 0, found[0]) + 2
    return start, text.index(");", found[0]) + 2


def pin_net(span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        sys.exit(f"tap_proof_mutants: no pin {pin} in {text[span[0]:span[1]].split()[1]}")
    return match.group(1).strip()


def set_pin(span, pin, net):
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[span[0]:span[1]], count=1)
    return text[:span[0]] + body + text[span[1]:]


def describe(span, change):
    print(f"tap_proof_mutants: {case}: {text[span[0]:span[1]].split()[1]} {change}")


select = statement(r"\.Y\(_071887_\)")
if case == "select_input":
    # Move the select gate's input B to read_word[4]
    bit = pin_net(statement(r"u_csr\.read_word\\?\[4\\?\]\$"), "QN")
    describe(select, f"B {pin_net(select, 'B')} -> {bit} (read_word[4])")
    text = set_pin(select, "B", bit)
elif case == "select_function":
    # Change the select gate from OR to AND
    master = text[select[0]:select[1]].split()[0]
    if not master.startswith("OR2"):
        sys.exit(f"tap_proof_mutants: the select gate is a {master}, not an OR2")
    describe(select, f"{master} -> {master.replace('OR2', 'AND2')}")
    text = text[:select[0]] + text[select[0]:select[1]].replace("OR2", "AND2", 1) + text[select[1]:]
elif case == "select_outside":
    # Feed the select gate from s_axi_bready's buffer, outside read_word's cone
    describe(select, f"B {pin_net(select, 'B')} -> net8502")
    text = set_pin(select, "B", "net8502")
elif case == "bready_buffer":
    # Swap the ports of the bready and rready input buffers
    bready = statement(r"\.A\(s_axi_bready\)")
    rready = statement(r"\.A\(s_axi_rready\)")
    describe(bready, "A s_axi_bready <-> s_axi_rready of the rready buffer")
    for span, port in sorted([(bready, "s_axi_rready"), (rready, "s_axi_bready")], reverse=True):
        text = set_pin(span, "A", port)
elif case == "bresp_buffer":
    # Drive s_axi_bresp[1]'s output buffer from bit 0's net
    buffer = statement(r"\.Y\(s_axi_bresp\[1\]\)")
    other = pin_net(statement(r"\.Y\(s_axi_bresp\[0\]\)"), "A")
    describe(buffer, f"A {pin_net(buffer, 'A')} -> {other}")
    text = set_pin(buffer, "A", other)
elif case == "rdata4_load":
    # Give _026852_ a second load, the D of s_axi_rdata[5]
    register = statement(r"u_csr\.s_axi_rdata\\?\[5\\?\]\$")
    describe(register, f"D {pin_net(register, 'D')} -> _026852_")
    text = set_pin(register, "D", "_026852_")
elif case == "read_due_driver":
    # Swap the QN nets of read_due and response_due
    read_due = statement(r"u_csr\.read_due\$")
    response_due = statement(r"u_csr\.response_due\$")
    first, second = pin_net(read_due, "QN"), pin_net(response_due, "QN")
    describe(read_due, f"QN {first} <-> {second} of response_due")
    for span, net in sorted([(read_due, second), (response_due, first)], reverse=True):
        text = set_pin(span, "QN", net)
else:
    sys.exit(f"tap_proof_mutants: no case {case}")
open(copy, "w").write(text)
