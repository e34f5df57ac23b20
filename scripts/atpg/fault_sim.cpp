// =============================================================================
//  fault_sim.cpp              Stuck-at fault simulation and test generation
// =============================================================================

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <mutex>
#include <queue>
#include <random>
#include <set>
#include <sys/wait.h>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using Word = uint64_t;

enum Kind { C0, C1, PI, PPI, XSRC, BUF, NOT, AND, OR, XOR };

enum Flag { CLOCK = 1, SHIFT = 2, MACRO = 4 };

enum Outcome { OPEN, DETECTED, CHAIN, SHADOW, TIED, REDUNDANT, ABORTED };

struct Port {
    int node;
    int hold;
    std::string name;
};

struct Flop {
    int state;
    int next;
    std::string name;
};

struct Fault {
    int node;
    int value;
    std::string label;
    Outcome outcome = OPEN;
    bool by_sat = false;
};

// -----------------------------------------------------------------------------
//  Model
// -----------------------------------------------------------------------------
static std::vector<Kind> kinds;
static std::vector<int> flags;
static std::vector<std::vector<int>> fanins;
static std::vector<std::vector<int>> loads;
static std::vector<Port> inputs;
static std::vector<Port> outputs;
static std::vector<Flop> flops;
static std::vector<int> sinks;
static std::vector<Fault> faults;
static std::vector<char> observed;
static std::vector<int> source_of;

[[noreturn]] static void fail(const std::string &text) {
    std::printf("fault_coverage: FAIL %s\n", text.c_str());
    std::exit(1);
}

static void read_model(const std::string &path) {
    std::ifstream in(path);
    if (!in)
        fail("cannot read " + path);
    const std::unordered_map<std::string, Kind> names = {
        {"C0", C0}, {"C1", C1}, {"PI", PI}, {"PPI", PPI}, {"X", XSRC},
        {"BUF", BUF}, {"NOT", NOT}, {"AND", AND}, {"OR", OR}, {"XOR", XOR}};
    std::string line;
    int line_number = 0;
    while (std::getline(in, line)) {
        line_number++;
        std::istringstream fields(line);
        std::string record;
        fields >> record;
        if (record == "nodes") {
            size_t count;
            fields >> count;
            kinds.reserve(count);
        } else if (record == "n") {
            std::string kind, flag_text;
            int count;
            fields >> kind >> flag_text >> count;
            auto found = names.find(kind);
            if (found == names.end())
                fail(path + ":" + std::to_string(line_number) + " unknown node " + kind);
            int flag = 0;
            if (flag_text.find("clock") != std::string::npos) flag |= CLOCK;
            if (flag_text.find("shift") != std::string::npos) flag |= SHIFT;
            if (flag_text.find("macro") != std::string::npos) flag |= MACRO;
            std::vector<int> list(count);
            for (int &fanin : list) {
                fields >> fanin;
                if (fanin < 0 || fanin >= (int)kinds.size())
                    fail(path + ":" + std::to_string(line_number) + " fanin out of order");
            }
            kinds.push_back(found->second);
            flags.push_back(flag);
            fanins.push_back(list);
        } else if (record == "pi" || record == "po") {
            Port port;
            std::string hold;
            fields >> port.node;
            if (record == "pi")
                fields >> hold;
            fields >> port.name;
            port.hold = (hold.empty() || hold == "-") ? -1 : std::stoi(hold);
            (record == "pi" ? inputs : outputs).push_back(port);
        } else if (record == "flop") {
            Flop flop;
            fields >> flop.state >> flop.next >> flop.name;
            flops.push_back(flop);
        } else if (record == "sink") {
            int node;
            fields >> node;
            sinks.push_back(node);
        } else if (record == "fault") {
            Fault fault;
            fields >> fault.node >> fault.label;
            fault.value = 0;
            faults.push_back(fault);
            fault.value = 1;
            faults.push_back(fault);
        } else {
            fail(path + ":" + std::to_string(line_number) + " cannot read line");
        }
        if (fields.fail())
            fail(path + ":" + std::to_string(line_number) + " short line");
    }
    if (kinds.empty() || flops.empty() || faults.empty())
        fail(path + " holds no model");

    loads.assign(kinds.size(), {});
    for (size_t node = 0; node < kinds.size(); node++)
        for (int fanin : fanins[node])
            loads[fanin].push_back(node);
    observed.assign(kinds.size(), 0);
    for (const Port &port : outputs)
        observed[port.node] = 1;
    for (const Flop &flop : flops)
        observed[flop.next] = 1;

    // Index of every controllable source in a pattern
    source_of.assign(kinds.size(), -1);
    for (size_t i = 0; i < inputs.size(); i++)
        source_of[inputs[i].node] = i;
    for (size_t i = 0; i < flops.size(); i++)
        source_of[flops[i].state] = inputs.size() + i;
}

// -----------------------------------------------------------------------------
//  Three-valued parallel simulation
// -----------------------------------------------------------------------------
// Each node carries two masks over 64 patterns: known one and known zero. A
// pattern bit clear in both is unknown (an SRAM output).
struct Value {
    Word one, zero;
};

static inline Value evaluate(Kind kind, const Value *in) {
    switch (kind) {
    case BUF: return in[0];
    case NOT: return {in[0].zero, in[0].one};
    case AND: return {in[0].one & in[1].one, in[0].zero | in[1].zero};
    case OR: return {in[0].one | in[1].one, in[0].zero & in[1].zero};
    case XOR:
        return {(in[0].one & in[1].zero) | (in[0].zero & in[1].one),
                (in[0].one & in[1].one) | (in[0].zero & in[1].zero)};
    default: return {0, 0};
    }
}

struct Batch {
    std::vector<Word> sources;
    int count = 0;
};

static void simulate(const Batch &batch, std::vector<Value> &good) {
    good.resize(kinds.size());
    Value in[2];
    for (size_t node = 0; node < kinds.size(); node++) {
        switch (kinds[node]) {
        case C0: good[node] = {0, ~0ull}; break;
        case C1: good[node] = {~0ull, 0}; break;
        case XSRC: good[node] = {0, 0}; break;
        case PI:
        case PPI: {
            Word bits = batch.sources[source_of[node]];
            good[node] = {bits, ~bits};
            break;
        }
        default:
            for (size_t i = 0; i < fanins[node].size(); i++)
                in[i] = good[fanins[node][i]];
            good[node] = evaluate(kinds[node], in);
        }
    }
}

// Faulty values are kept only for the nodes that a fault reaches, stamped
// with the fault's number.
struct FaultSimulator {
    std::vector<Value> faulty;
    std::vector<int> stamp;
    std::vector<int> queued;
    int current = 0;

    FaultSimulator() : faulty(kinds.size()), stamp(kinds.size(), -1), queued(kinds.size(), -1) {}

    Word run(const std::vector<Value> &good, const Fault &fault, Word valid,
             const std::vector<char> &observe) {
        current++;
        int site = fault.node;
        Word stuck = ((flags[site] & CLOCK) || fault.value == 0) ? 0 : ~0ull;
        Value forced = {stuck, ~stuck};
        const Value &reference = good[site];
        if (((forced.one ^ reference.one) | (forced.zero ^ reference.zero)) == 0)
            return 0;
        faulty[site] = forced;
        stamp[site] = current;
        Word detected = 0;
        if (observe[site])
            detected |= ((reference.one & forced.zero) | (reference.zero & forced.one)) & valid;
        if (detected)
            return detected;

        std::priority_queue<int, std::vector<int>, std::greater<int>> pending;
        for (int load : loads[site])
            if (queued[load] != current) {
                queued[load] = current;
                pending.push(load);
            }
        Value in[2];
        while (!pending.empty()) {
            int node = pending.top();
            pending.pop();
            for (size_t i = 0; i < fanins[node].size(); i++) {
                int fanin = fanins[node][i];
                in[i] = stamp[fanin] == current ? faulty[fanin] : good[fanin];
            }
            Value value = evaluate(kinds[node], in);
            if (value.one == good[node].one && value.zero == good[node].zero)
                continue;
            faulty[node] = value;
            stamp[node] = current;
            if (observe[node]) {
                detected |= ((good[node].one & value.zero) | (good[node].zero & value.one)) & valid;
                if (detected)
                    return detected;
            }
            for (int load : loads[node])
                if (queued[load] != current) {
                    queued[load] = current;
                    pending.push(load);
                }
        }
        return detected;
    }
};

// -----------------------------------------------------------------------------
//  Patterns
// -----------------------------------------------------------------------------
using Pattern = std::vector<char>;

static Pattern random_pattern(std::mt19937_64 &random) {
    Pattern pattern(inputs.size() + flops.size());
    for (size_t i = 0; i < pattern.size(); i++)
        pattern[i] = random() & 1;
    for (size_t i = 0; i < inputs.size(); i++)
        if (inputs[i].hold >= 0)
            pattern[i] = inputs[i].hold;
    return pattern;
}

static Batch pack(const std::vector<Pattern> &patterns, size_t first, size_t count) {
    Batch batch;
    batch.count = count;
    batch.sources.assign(inputs.size() + flops.size(), 0);
    for (size_t p = 0; p < count; p++)
        for (size_t i = 0; i < batch.sources.size(); i++)
            if (patterns[first + p][i])
                batch.sources[i] |= 1ull << p;
    return batch;
}

// Fault-simulate a batch and drop what it detects. Returns the patterns that
// were first to detect a fault.
static Word drop_faults(const Batch &batch, FaultSimulator &simulator, std::vector<Value> &good,
                        bool by_sat) {
    simulate(batch, good);
    Word valid = batch.count == 64 ? ~0ull : ((1ull << batch.count) - 1);
    Word needed = 0;
    for (Fault &fault : faults) {
        if (fault.outcome != OPEN)
            continue;
        Word detected = simulator.run(good, fault, valid, observed);
        if (detected) {
            fault.outcome = DETECTED;
            fault.by_sat = by_sat;
            needed |= detected & (~detected + 1);
        }
    }
    return needed;
}

// -----------------------------------------------------------------------------
//  SAT on the cone of one fault
// -----------------------------------------------------------------------------
struct Mode {
    bool free_unknowns;
    bool observe_sinks;
    bool free_holds;
};

struct Cnf {
    int variables = 0;
    std::vector<int> clauses;
    int count = 0;

    int fresh() { return ++variables; }
    void add(std::initializer_list<int> literals) {
        clauses.insert(clauses.end(), literals);
        clauses.push_back(0);
        count++;
    }
    void add(const std::vector<int> &literals) {
        clauses.insert(clauses.end(), literals.begin(), literals.end());
        clauses.push_back(0);
        count++;
    }
};

struct Rail {
    int one, zero;
};

static void gate_clauses(Cnf &cnf, Kind kind, Rail o, const Rail *in) {
    Rail a = in[0], b = in[1];
    switch (kind) {
    case BUF:
        cnf.add({-o.one, a.one}); cnf.add({o.one, -a.one});
        cnf.add({-o.zero, a.zero}); cnf.add({o.zero, -a.zero});
        break;
    case NOT:
        cnf.add({-o.one, a.zero}); cnf.add({o.one, -a.zero});
        cnf.add({-o.zero, a.one}); cnf.add({o.zero, -a.one});
        break;
    case AND:
    case OR: {
        // OR is AND with the rails swapped.
        Rail p = kind == AND ? o : Rail{o.zero, o.one};
        Rail x = kind == AND ? a : Rail{a.zero, a.one};
        Rail y = kind == AND ? b : Rail{b.zero, b.one};
        cnf.add({-p.one, x.one}); cnf.add({-p.one, y.one}); cnf.add({p.one, -x.one, -y.one});
        cnf.add({p.zero, -x.zero}); cnf.add({p.zero, -y.zero}); cnf.add({-p.zero, x.zero, y.zero});
        break;
    }
    case XOR:
        cnf.add({-a.one, -b.zero, o.one}); cnf.add({-a.zero, -b.one, o.one});
        cnf.add({-o.one, a.one, a.zero}); cnf.add({-o.one, a.one, b.one});
        cnf.add({-o.one, b.zero, a.zero}); cnf.add({-o.one, b.zero, b.one});
        cnf.add({-a.one, -b.one, o.zero}); cnf.add({-a.zero, -b.zero, o.zero});
        cnf.add({-o.zero, a.one, a.zero}); cnf.add({-o.zero, a.one, b.zero});
        cnf.add({-o.zero, b.one, a.zero}); cnf.add({-o.zero, b.one, b.zero});
        break;
    default: break;
    }
}

enum SatResult { SAT_FOUND, SAT_NONE, SAT_ABORTED };

static std::string work_dir;
static int sat_limit = 20;
static std::atomic<long> sat_calls{0};
static long cone_limit = 0;
static size_t near_outputs = 16;

static SatResult solve_fault(const Fault &fault, const Mode &mode, int worker, Pattern &pattern, size_t near,
                             bool *narrowed = nullptr) {
    // Fan-out cone, in breadth-first order so that the nearest observation
    // points come first
    std::vector<int> cone = {fault.node};
    std::vector<char> in_cone(kinds.size(), 0);
    in_cone[fault.node] = 1;
    for (size_t head = 0; head < cone.size(); head++)
        for (int load : loads[cone[head]])
            if (!in_cone[load]) {
                in_cone[load] = 1;
                cone.push_back(load);
            }
    std::vector<int> observe_list;
    std::vector<char> sink(kinds.size(), 0);
    if (mode.observe_sinks)
        for (int node : sinks)
            sink[node] = 1;
    for (int node : cone)
        if (observed[node] || sink[node])
            observe_list.push_back(node);
    if (observe_list.empty())
        return SAT_NONE;
    if (narrowed)
        *narrowed = near > 0 && observe_list.size() > near;
    if (near > 0 && observe_list.size() > near)
        observe_list.resize(near);

    // Fan-in of the observation points, in the good machine. Only the part
    // of the fan-out cone inside it gets faulty-machine variables.
    std::vector<char> needed(kinds.size(), 0);
    std::vector<int> stack = observe_list;
    for (int node : observe_list)
        needed[node] = 1;
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        for (int fanin : fanins[node])
            if (!needed[fanin]) {
                needed[fanin] = 1;
                stack.push_back(fanin);
            }
    }
    std::vector<int> kept_cone;
    for (int node : cone)
        if (needed[node])
            kept_cone.push_back(node);
    cone.swap(kept_cone);
    for (size_t node = 0; node < kinds.size(); node++)
        in_cone[node] = in_cone[node] && needed[node];

    if (cone_limit > 0 && (long)std::count(needed.begin(), needed.end(), 1) > cone_limit)
        return SAT_ABORTED;

    Cnf cnf;
    std::unordered_map<int, Rail> good, bad;
    for (size_t node = 0; node < kinds.size(); node++)
        if (needed[node])
            good[node] = {cnf.fresh(), cnf.fresh()};
    for (int node : cone)
        bad[node] = {cnf.fresh(), cnf.fresh()};

    auto known = [&](Rail r) { cnf.add({r.one, r.zero}); cnf.add({-r.one, -r.zero}); };
    auto constant = [&](Rail r, int value) { cnf.add({value ? r.one : -r.one}); cnf.add({value ? -r.zero : r.zero}); };

    Rail in[2];
    for (size_t node = 0; node < kinds.size(); node++) {
        if (!needed[node])
            continue;
        Rail o = good[node];
        switch (kinds[node]) {
        case C0: constant(o, 0); break;
        case C1: constant(o, 1); break;
        case XSRC:
            if (mode.free_unknowns) known(o);
            else { cnf.add({-o.one}); cnf.add({-o.zero}); }
            break;
        case PI: {
            int hold = inputs[source_of[node]].hold;
            if (hold >= 0 && !mode.free_holds) constant(o, hold);
            else known(o);
            break;
        }
        case PPI: known(o); break;
        default:
            for (size_t i = 0; i < fanins[node].size(); i++)
                in[i] = good[fanins[node][i]];
            gate_clauses(cnf, kinds[node], o, in);
        }
    }
    int stuck = ((flags[fault.node] & CLOCK) || fault.value == 0) ? 0 : 1;
    constant(bad[fault.node], stuck);
    for (int node : cone) {
        if (node == fault.node)
            continue;
        for (size_t i = 0; i < fanins[node].size(); i++) {
            int fanin = fanins[node][i];
            in[i] = in_cone[fanin] ? bad[fanin] : good[fanin];
        }
        gate_clauses(cnf, kinds[node], bad[node], in);
    }
    std::vector<int> any;
    for (int node : observe_list) {
        int up = cnf.fresh(), down = cnf.fresh();
        cnf.add({-up, good[node].one}); cnf.add({-up, bad[node].zero});
        cnf.add({-down, good[node].zero}); cnf.add({-down, bad[node].one});
        any.push_back(up);
        any.push_back(down);
    }
    cnf.add(any);

    std::string path = work_dir + "/sat_" + std::to_string(worker) + ".cnf";
    {
        FILE *file = std::fopen(path.c_str(), "w");
        if (!file)
            fail("cannot write " + path);
        std::fprintf(file, "p cnf %d %d\n", cnf.variables, cnf.count);
        std::string text;
        text.reserve(cnf.clauses.size() * 7);
        for (int literal : cnf.clauses) {
            text += std::to_string(literal);
            text += literal == 0 ? '\n' : ' ';
        }
        std::fwrite(text.data(), 1, text.size(), file);
        std::fclose(file);
    }
    sat_calls++;
    std::string command = "timeout " + std::to_string(sat_limit) + " yices-sat -m " + path + " 2>&1";
    FILE *pipe = popen(command.c_str(), "r");
    if (!pipe)
        fail("cannot start the SAT solver");
    std::string output;
    char buffer[65536];
    size_t size;
    while ((size = std::fread(buffer, 1, sizeof buffer, pipe)) > 0)
        output.append(buffer, size);
    int status = pclose(pipe);
    std::istringstream reply(output);
    std::string verdict;
    reply >> verdict;
    if (verdict == "unsat")
        return SAT_NONE;
    if (verdict != "sat") {
        if (WIFEXITED(status) && WEXITSTATUS(status) == 124)
            return SAT_ABORTED;
        fail("the SAT solver gave no verdict on " + fault.label + ": " + output.substr(0, 200));
    }
    std::vector<char> value(cnf.variables + 1, 0);
    int literal;
    while (reply >> literal)
        if (literal > 0 && literal <= cnf.variables)
            value[literal] = 1;
    for (auto &[node, rail] : good) {
        int source = source_of[node];
        if (source >= 0)
            pattern[source] = value[rail.one];
    }
    return SAT_FOUND;
}

// -----------------------------------------------------------------------------
//  Structural pass
// -----------------------------------------------------------------------------
// Constants under the capture holds come from one three-valued simulation with
// every free source unknown. A node is observable if a path from it reaches an
// observation point without meeting a constant that blocks it.
static std::vector<Value> constants(bool holds, bool ties = true) {
    std::vector<Value> value(kinds.size());
    Value in[2];
    for (size_t node = 0; node < kinds.size(); node++) {
        switch (kinds[node]) {
        case C0: value[node] = ties ? Value{0, 1} : Value{0, 0}; break;
        case C1: value[node] = ties ? Value{1, 0} : Value{0, 0}; break;
        case PI: {
            int hold = inputs[source_of[node]].hold;
            value[node] = (holds && hold >= 0) ? Value{(Word)hold, (Word)!hold} : Value{0, 0};
            break;
        }
        case PPI:
        case XSRC: value[node] = {0, 0}; break;
        default:
            for (size_t i = 0; i < fanins[node].size(); i++)
                in[i] = value[fanins[node][i]];
            value[node] = evaluate(kinds[node], in);
        }
    }
    return value;
}

static std::vector<char> observable(const std::vector<Value> &value, bool with_sinks) {
    std::vector<char> reach(observed);
    if (with_sinks)
        for (int node : sinks)
            reach[node] = 1;
    for (size_t node = kinds.size(); node-- > 0;) {
        if (reach[node])
            continue;
        for (int load : loads[node]) {
            if (!reach[load])
                continue;
            bool blocked = false;
            for (int other : fanins[load]) {
                if (other == (int)node)
                    continue;
                if ((kinds[load] == AND && (value[other].zero & 1)) || (kinds[load] == OR && (value[other].one & 1)))
                    blocked = true;
            }
            if (!blocked) {
                reach[node] = 1;
                break;
            }
        }
    }
    return reach;
}

static size_t structural_pass() {
    std::vector<Value> held = constants(true), free = constants(false), untied = constants(false, false);
    std::vector<char> reach_held = observable(held, false);
    std::vector<char> reach_free = observable(free, false);
    std::vector<char> reach_sinks = observable(free, true);
    size_t settled = 0;
    for (Fault &fault : faults) {
        if (fault.outcome != OPEN)
            continue;
        int node = fault.node;
        int stuck = ((flags[node] & CLOCK) || fault.value == 0) ? 0 : 1;
        Word same = stuck ? held[node].one : held[node].zero;
        Outcome outcome = OPEN;
        if (same & 1) {
            // Constant without the holds and the tie cells: logic that is redundant
            Word same_untied = stuck ? untied[node].one : untied[node].zero;
            outcome = (same_untied & 1) ? REDUNDANT : TIED;
        } else if (!reach_held[node]) {
            if (flags[node] & SHIFT) outcome = CHAIN;
            else if (reach_free[node]) outcome = TIED;
            else if (reach_sinks[node]) outcome = SHADOW;
            else outcome = REDUNDANT;
        }
        if (outcome != OPEN) {
            fault.outcome = outcome;
            settled++;
        }
    }
    return settled;
}

// Mode A is the test itself. A fault that it cannot detect is tried again
// with the SRAM outputs known and their inputs observed, then with the
// capture holds free as well, to name the cause.
static Outcome classify(const Fault &fault, int worker, Pattern &pattern) {
    if ((kinds[fault.node] == C0 && fault.value == 0) || (kinds[fault.node] == C1 && fault.value == 1))
        return TIED;
    bool narrowed = false;
    SatResult result = solve_fault(fault, {false, false, false}, worker, pattern, near_outputs, &narrowed);
    if (result != SAT_FOUND && narrowed)
        result = solve_fault(fault, {false, false, false}, worker, pattern, 0);
    if (result == SAT_FOUND)
        return DETECTED;
    if (result == SAT_ABORTED)
        return ABORTED;
    if (flags[fault.node] & SHIFT)
        return CHAIN;
    Pattern scratch = pattern;
    result = solve_fault(fault, {true, true, false}, worker, scratch, 0);
    if (result == SAT_FOUND)
        return SHADOW;
    if (result == SAT_ABORTED)
        return ABORTED;
    result = solve_fault(fault, {true, true, true}, worker, scratch, 0);
    if (result == SAT_FOUND)
        return TIED;
    if (result == SAT_ABORTED)
        return ABORTED;
    return REDUNDANT;
}

static std::string bits(const Value &value) {
    return (value.one & 1) ? "1" : (value.zero & 1) ? "0" : "x";
}

int main(int argc, char **argv) {
    std::string model_path, out_dir, spares;
    int threads = 4, max_batches = 400, idle_batches = 8, check_patterns = 8;
    double solver_minutes = 20;
    long small_cone = 20000;
    uint64_t seed = 1;
    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        auto next = [&]() -> std::string {
            if (i + 1 >= argc)
                fail("option " + option + " needs a value");
            return argv[++i];
        };
        if (option == "--model") model_path = next();
        else if (option == "--output") out_dir = next();
        else if (option == "--threads") threads = std::stoi(next());
        else if (option == "--seed") seed = std::stoull(next());
        else if (option == "--batches") max_batches = std::stoi(next());
        else if (option == "--sat-limit") sat_limit = std::stoi(next());
        else if (option == "--check-patterns") check_patterns = std::stoi(next());
        else if (option == "--solver-minutes") solver_minutes = std::stod(next());
        else if (option == "--small-cone") small_cone = std::stol(next());
        else if (option == "--near-outputs") near_outputs = std::stoul(next());
        else if (option == "--spares") spares = next();
        else fail("unknown option " + option);
    }
    if (model_path.empty() || out_dir.empty())
        fail("give --model and --output");
    threads = std::max(1, std::min(threads, 4));
    work_dir = out_dir;
    auto start = std::chrono::steady_clock::now();
    auto seconds = [&]() {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    };

    read_model(model_path);
    std::printf("fault_sim: %zu nodes, %zu inputs, %zu outputs, %zu flops, %zu faults\n", kinds.size(),
                inputs.size(), outputs.size(), flops.size(), faults.size());

    // Random patterns
    std::mt19937_64 random(seed);
    FaultSimulator simulator;
    std::vector<Value> good;
    std::vector<Pattern> kept;
    size_t random_kept = 0;
    int idle = 0, batches = 0;
    size_t detected_total = 0;
    while (batches < max_batches && idle < idle_batches) {
        std::vector<Pattern> patterns;
        for (int p = 0; p < 64; p++)
            patterns.push_back(random_pattern(random));
        Word needed = drop_faults(pack(patterns, 0, 64), simulator, good, false);
        batches++;
        for (int p = 0; p < 64; p++)
            if (needed >> p & 1)
                kept.push_back(patterns[p]);
        size_t detected = std::count_if(faults.begin(), faults.end(), [](const Fault &f) { return f.outcome == DETECTED; });
        idle = detected == detected_total ? idle + 1 : 0;
        detected_total = detected;
        if (batches % 20 == 0)
            std::printf("fault_sim: %d random batches, %zu detected, %zu patterns kept, %.1f s\n", batches,
                        detected, kept.size(), seconds());
    }
    random_kept = kept.size();
    size_t random_detected = detected_total;
    double random_seconds = seconds();
    std::printf("fault_sim: random %d patterns, %zu detected (%.2f%%), %zu kept, %.1f s\n", batches * 64,
                random_detected, 100.0 * random_detected / faults.size(), random_kept, random_seconds);
    std::fflush(stdout);

    size_t settled = structural_pass();
    std::printf("fault_sim: %zu faults settled by constants and blocked paths, %.1f s\n", settled, seconds());

    // Deterministic step, in chunks so that each chunk's patterns drop the
    // faults that they detect by chance before the next chunk is solved.
    // Faults whose cone is small are
    // solved first, the large ones after them with what is left of the time.
    for (int pass = 0; pass < 2; pass++) {
    cone_limit = pass == 0 ? small_cone : 0;
    std::vector<size_t> open;
    for (size_t i = 0; i < faults.size(); i++)
        if (faults[i].outcome == OPEN)
            open.push_back(i);
    size_t cursor = 0;
    const size_t chunk = 64;
    while (cursor < open.size() && seconds() - random_seconds < solver_minutes * 60) {
        std::vector<size_t> targets;
        while (cursor < open.size() && targets.size() < chunk) {
            if (faults[open[cursor]].outcome == OPEN)
                targets.push_back(open[cursor]);
            cursor++;
        }
        if (targets.empty())
            break;
        std::vector<Pattern> patterns(targets.size());
        std::vector<Outcome> outcomes(targets.size());
        for (Pattern &pattern : patterns)
            pattern = random_pattern(random);
        std::atomic<size_t> next_target{0};
        std::vector<std::thread> workers;
        for (int worker = 0; worker < threads; worker++)
            workers.emplace_back([&, worker]() {
                for (size_t t; (t = next_target++) < targets.size();)
                    outcomes[t] = classify(faults[targets[t]], worker, patterns[t]);
            });
        for (std::thread &worker : workers)
            worker.join();

        std::vector<Pattern> found;
        std::vector<size_t> found_targets;
        for (size_t t = 0; t < targets.size(); t++) {
            if (outcomes[t] == DETECTED) {
                found.push_back(patterns[t]);
                found_targets.push_back(targets[t]);
            } else if (outcomes[t] != ABORTED || pass == 1) {
                faults[targets[t]].outcome = outcomes[t];
            }
        }
        if (!found.empty()) {
            Word needed = drop_faults(pack(found, 0, found.size()), simulator, good, true);
            for (size_t p = 0; p < found.size(); p++)
                if (needed >> p & 1)
                    kept.push_back(found[p]);
            // A pattern from the solver that the simulator does not confirm
            // means that the two disagree on the model.
            for (size_t target : found_targets)
                if (faults[target].outcome != DETECTED)
                    fail("the simulator does not confirm the solver's pattern for " + faults[target].label);
        }
        if ((cursor / chunk) % 5 == 0)
            std::printf("fault_sim: pass %d, %zu of %zu, %ld solver calls, %.1f s\n", pass + 1, cursor, open.size(),
                        sat_calls.load(), seconds());
        std::fflush(stdout);
    }
    }
    size_t untried = 0;
    for (Fault &fault : faults)
        if (fault.outcome == OPEN) {
            fault.outcome = ABORTED;
            untried++;
        }

    // Figures, over all faults and again without those on the spare cells
    struct Figures {
        size_t count[7] = {0};
        size_t by_sat = 0;
        size_t total = 0;
        double fault_coverage = 0, with_chain = 0, test_coverage = 0;
    };
    auto figures = [&](bool keep_spares) {
        Figures result;
        for (const Fault &fault : faults) {
            if (!keep_spares && fault.label.compare(0, spares.size(), spares) == 0)
                continue;
            result.count[fault.outcome]++;
            if (fault.outcome == DETECTED && fault.by_sat)
                result.by_sat++;
            result.total++;
        }
        const size_t *count = result.count;
        size_t untestable = count[TIED] + count[REDUNDANT];
        result.fault_coverage = 100.0 * count[DETECTED] / result.total;
        result.with_chain = 100.0 * (count[DETECTED] + count[CHAIN]) / result.total;
        result.test_coverage = 100.0 * (count[DETECTED] + count[CHAIN]) / (result.total - untestable);
        return result;
    };
    Figures all = figures(true);
    Figures without = spares.empty() ? all : figures(false);
    std::set<std::string> spare_cells;
    for (const Fault &fault : faults)
        if (!spares.empty() && fault.label.compare(0, spares.size(), spares) == 0)
            spare_cells.insert(fault.label.substr(0, fault.label.rfind('/')));
    double elapsed = seconds();

    std::string report_path = out_dir + "/report.txt";
    FILE *report = std::fopen(report_path.c_str(), "w");
    if (!report)
        fail("cannot write " + report_path);
    std::string heading = "without " + spares + "*";
    for (FILE *out : {stdout, report}) {
        auto row = [&](const std::string &label, size_t first, size_t second, const std::string &note) {
            std::string line = label + std::string(18 - label.size(), ' ') + std::to_string(first);
            if (!spares.empty()) {
                line.resize(30, ' ');
                line += std::to_string(second);
            }
            if (!note.empty()) {
                line.resize(spares.empty() ? line.size() + 1 : 32 + heading.size(), ' ');
                line += note;
            }
            std::fprintf(out, "%s\n", line.c_str());
        };
        if (!spares.empty())
            std::fprintf(out, "%-18s%-12s%s\n", "", "all", heading.c_str());
        row("faults", all.total, without.total, "(uncollapsed, two per cell pin)");
        row("detected random", all.count[DETECTED] - all.by_sat, without.count[DETECTED] - without.by_sat, "");
        row("detected solver", all.by_sat, without.by_sat, "");
        row("chain test", all.count[CHAIN], without.count[CHAIN], "");
        row("SRAM shadow", all.count[SHADOW], without.count[SHADOW], "");
        row("tied", all.count[TIED], without.count[TIED], "");
        row("redundant", all.count[REDUNDANT], without.count[REDUNDANT], "");
        row("aborted", all.count[ABORTED], without.count[ABORTED],
            "(" + std::to_string(untried) + " not tried in the time limit)");
        std::fprintf(out, "patterns          %zu (%zu random, %zu from the solver)\n", kept.size(), random_kept,
                     kept.size() - random_kept);
        std::fprintf(out, "solver calls      %ld\n", sat_calls.load());
        std::fprintf(out, "run time          %.1f s (random %.1f s), %d threads\n", elapsed, random_seconds, threads);
        std::fprintf(out, "fault_coverage: %.2f%% capture, %.2f%% with the chain test, test coverage %.2f%%, "
                          "%zu patterns\n", all.fault_coverage, all.with_chain, all.test_coverage, kept.size());
        if (!spares.empty())
            std::fprintf(out, "fault_coverage %s: %.2f%% capture, %.2f%% with the chain test, test coverage %.2f%%, "
                              "%zu faults of %zu cells left out\n", heading.c_str(), without.fault_coverage,
                         without.with_chain, without.test_coverage, all.total - without.total, spare_cells.size());
    }
    std::fclose(report);

    // Undetected faults by cause
    const char *names[] = {"untried", "detected", "chain", "sram_shadow", "tied", "redundant", "aborted"};
    std::ofstream undetected(out_dir + "/undetected.txt");
    for (const Fault &fault : faults)
        if (fault.outcome != DETECTED)
            undetected << names[fault.outcome] << ' ' << fault.label << " sa" << fault.value << '\n';

    // Patterns, one line of inputs then one of flop states each
    std::ofstream pattern_file(out_dir + "/patterns.txt");
    for (const Pattern &pattern : kept) {
        for (size_t i = 0; i < pattern.size(); i++) {
            pattern_file << char('0' + pattern[i]);
            if (i + 1 == inputs.size())
                pattern_file << '\n';
        }
        pattern_file << '\n';
    }

    // Good-machine responses for the cross-check with the simulator
    std::ofstream check(out_dir + "/crosscheck.txt");
    std::vector<size_t> chosen;
    for (size_t p = 0; p < kept.size() && (int)chosen.size() < check_patterns / 2; p++)
        chosen.push_back(p);
    for (size_t p = random_kept; p < kept.size() && (int)chosen.size() < check_patterns; p++)
        chosen.push_back(p);
    for (size_t p = chosen.size(); p < kept.size() && (int)chosen.size() < check_patterns; p++)
        if (std::find(chosen.begin(), chosen.end(), p) == chosen.end())
            chosen.push_back(p);
    for (size_t p : chosen) {
        simulate(pack(kept, p, 1), good);
        check << "pattern " << p << "\ninputs ";
        for (size_t i = 0; i < inputs.size(); i++)
            check << char('0' + kept[p][i]);
        check << "\nstate ";
        for (size_t i = 0; i < flops.size(); i++)
            check << char('0' + kept[p][inputs.size() + i]);
        check << "\noutputs ";
        for (const Port &port : outputs)
            check << bits(good[port.node]);
        check << "\nnext ";
        for (const Flop &flop : flops)
            check << bits(good[flop.next]);
        check << '\n';
    }
    return 0;
}
