# STATUS.REFUSED AND PARAMS.REVISION ON SPARES
# Functions of the spare-cell base that the change reads, in terms of ports
# and register outputs. scripts/eco_map.py finds a net of the base for each.
psel = port("apb_psel")
penable = port("apb_penable")
test_mode = port("test_mode")
rst_n = port("apb_rst_n")
paddr = [port("apb_paddr", bit) for bit in range(12)]


def word_is(word, low=2, high=11):
    value = ONES
    for bit in range(low, high + 1):
        value = value & (paddr[bit] if (word >> (bit - 2)) & 1 else ~paddr[bit])
    return value


def select(mode, test, func):
    return (mode & test) | (~mode & func)


pslverr = q("u_regs.apb_pslverr")
port_reset = select(test_mode, ~rst_n, ~q("u_apb_reset.port_q"))
apb_reset = select(test_mode, ~rst_n, ~q("u_apb_reset.retime_q[1]"))
sample = psel & ~(penable & ~port_reset)
access = psel & penable & ~port_reset
write = access & port("apb_pwrite") & ~pslverr
start_write = write & word_is(0) & port("apb_pwdata", 0)
status = word_is(1)
params = word_is(0xB)

TARGETS = {
    "psel": psel,
    "penable": penable,
    "port_reset": port_reset,
    "pslverr_n": ~pslverr,
    "address_high_zero": word_is(0, 4, 11),
    "address_low_zero": word_is(0, 2, 3),
    "write": write,
    "status": status,
    "pwdata_4": port("apb_pwdata", 4),
    "start_write": start_write,
    "apb_reset": apb_reset,
    "sample": sample,
    "params": params,
}

# GATES
# Output net, spare cell, and input pins on functions, on other outputs or
# on the net that a pin of the base holds now (pin:INSTANCE/PIN).
GATES = [
    ("select_n", "NAND2x1", {"A": "psel", "B": "penable"}),
    ("control_n", "NAND2x1", {"A": "address_high_zero", "B": "address_low_zero"}),
    ("select_control", "NOR2x1", {"A": "select_n", "B": "control_n"}),
    ("refusal", "NOR2x1", {"A": "port_reset", "B": "pslverr_n"}),
    ("set_n", "NAND2x1", {"A": "select_control", "B": "refusal"}),
    ("status_bit", "AND2x2", {"A": "status", "B": "pwdata_4"}),
    ("clear", "AO21x1", {"A1": "write", "A2": "status_bit", "B": "start_write"}),
    ("hold_n", "OR2x2", {"A": "refused_n", "B": "clear"}),
    ("refused_next", "AOI21x1", {"A1": "set_n", "A2": "hold_n", "B": "apb_reset"}),
    ("read_status_n", "NAND2x1", {"A": "sample", "B": "status"}),
    ("read_refused", "NOR2x1", {"A": "read_status_n", "B": "refused_n"}),
    ("prdata_4_next", "OR2x2", {"A": "pin:u_regs.apb_prdata[4]/D", "B": "read_refused"}),
    ("prdata_8_next", "AO21x1", {"A1": "sample", "A2": "params", "B": "pin:u_regs.apb_prdata[8]/D"}),
]

# REGISTER
# REFUSED takes the clock leaf and scan enable of apb_pslverr, and joins the
# chain of that clock after the nearest flip-flop.
REGISTER = {"output": "refused_n", "master": "SDFHx1", "data": "refused_next", "clock_of": "u_regs.apb_pslverr"}
CUTS = [
    ("u_regs.apb_prdata[4]", "D", "prdata_4_next"),
    ("u_regs.apb_prdata[8]", "D", "prdata_8_next"),
]


# EXPECTED NEXT STATES
# refused is the new register, free in the patterns.
def expected(refused, old):
    set_ = access & pslverr & word_is(0)
    clear = start_write | (write & status & port("apb_pwdata", 4))
    return {
        "refused_next": ~apb_reset & (set_ | (refused & ~clear)),
        "prdata_4_next": old["u_regs.apb_prdata[4]/D"] | (sample & status & refused),
        "prdata_8_next": old["u_regs.apb_prdata[8]/D"] | (sample & params),
    }
