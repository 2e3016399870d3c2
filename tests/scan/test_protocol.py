# Scan protocol checks without the netlist: port budgets, shift rate and agreement with a shift register model
import importlib.util
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
CASES = REPOSITORY / "tests" / "cases" / "stil"
PERIOD = 5000
BUDGET = 2000


def load(name):
    spec = importlib.util.spec_from_file_location(name, REPOSITORY / "scripts" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


scan_sim = load("scan_sim")
gen_stil = load("gen_stil")


def expand(path):
    protocol = scan_sim.read_protocol(path)
    expander = scan_sim.Expander(protocol)
    expander.run()
    return protocol, expander


def disagreements(protocol, expander, chain):
    """Compared strobes of a chain where the STIL expects other than a shift register would hold."""
    model = scan_sim.shift_model(protocol, expander, chain)
    compared = [(number, bit) for number, bit in model.items() if expander.strobes[number].expected is not None]
    assert compared, f"{chain.name}: no compared strobe after a full load"
    return sum(1 for number, bit in compared if expander.strobes[number].expected != bit)


def faults(protocol, expander):
    return {name: scan_sim.port_timing(expander, chain, PERIOD, BUDGET) for name, chain in protocol.chains.items()}


def test_good_case():
    protocol, expander = expand(CASES / "good.stil")
    assert expander.shift_periods == {PERIOD}
    assert faults(protocol, expander) == {"chain0": [], "chain1": []}
    for chain in protocol.chains.values():
        assert disagreements(protocol, expander, chain) == 0


def test_wrong_offset_case():
    protocol, expander = expand(CASES / "wrong_offset.stil")
    assert disagreements(protocol, expander, protocol.chains["chain0"]) > 0
    assert disagreements(protocol, expander, protocol.chains["chain1"]) == 0


def test_port_budget_case():
    protocol, expander = expand(CASES / "port_budget.stil")
    found = faults(protocol, expander)
    assert found["chain0"] and all("strobed 1 ns after" in message for _, message in found["chain0"])
    assert found["chain1"] and all("changes 2.25 ns before" in message for _, message in found["chain1"])


def test_slow_shift_case():
    _, expander = expand(CASES / "slow_shift.stil")
    assert expander.shift_periods == {2 * PERIOD}


# Protocols written by gen_stil.py for short chains: two tile chains of 5 and 4 flops in every
# tile and two top chains of 3, on the top's real ports.
def generated(tmp_path, preload):
    tile = tmp_path / "tile.rpt"
    top = tmp_path / "top.rpt"
    tile.write_text("chain 0 scan_in[0] scan_out[0] length 5\n" + "".join(f"0 {n} 0 f{n}\n" for n in range(1, 6))
                    + "chain 1 scan_in[1] scan_out[1] length 4\n" + "".join(f"1 {n} 1 g{n}\n" for n in range(1, 5)))
    top.write_text("".join(f"chain {c} scan_in[{c}] scan_out[{c}] length 3\n" + "".join(f"{c} {n} 1 h{n}\n" for n in range(1, 4))
                           for c in (16, 17)))
    chains = {}
    tile_chains = gen_stil.read_chain_report(tile, gen_stil.TILE_CHAINS)
    for index in range(gen_stil.TILES):
        for local in gen_stil.TILE_CHAINS:
            chains[2 * index + local] = tile_chains[local]
    chains.update(gen_stil.read_chain_report(top, gen_stil.TOP_CHAINS))
    ports = gen_stil.read_top_ports(REPOSITORY / "rtl" / "bira_top.v")
    path = tmp_path / "bira_top.stil"
    with open(path, "w") as out:
        gen_stil.write_stil(out, ports, chains, 1, (str(tile), str(top)), preload)
    return expand(path)


def test_generated_protocol(tmp_path):
    protocol, expander = generated(tmp_path, preload=True)
    assert expander.shift_periods == {PERIOD}
    assert all(not found for found in faults(protocol, expander).values())
    for chain in protocol.chains.values():
        assert disagreements(protocol, expander, chain) == 0


def test_generated_without_preload(tmp_path):
    protocol, expander = generated(tmp_path, preload=False)
    ahead = {f"chain{c}" for c in range(18) if gen_stil.group_timing(gen_stil.chain_group(c))["ahead"]}
    late = {name for name, chain in protocol.chains.items() if disagreements(protocol, expander, chain)}
    assert ahead and late == ahead
