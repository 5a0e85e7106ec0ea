#include <algorithm>
#include <cstdint>
#include <cstring>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

typedef uint64_t word;

// VALUES
// Two rails per net: `one` lanes hold a 1, `zero` lanes hold a 0, neither means X.

enum Op : int16_t { OP_ZERO = 1, OP_ONE, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_INPUT = 16 };

static const int STACK_DEPTH = 64;

static bool compile_program(const char* text, std::vector<int16_t>& code, int* inputs_used) {
    code.clear();
    int depth = 0;
    int highest = -1;
    const char* cursor = text;
    while (*cursor) {
        while (*cursor == ' ') cursor++;
        if (!*cursor || *cursor == '\n') break;
        const char* start = cursor;
        while (*cursor && *cursor != ' ' && *cursor != '\n') cursor++;
        std::string token(start, cursor - start);
        if (token == "0") { code.push_back(OP_ZERO); depth++; }
        else if (token == "1") { code.push_back(OP_ONE); depth++; }
        else if (token == "~") { if (depth < 1) return false; code.push_back(OP_NOT); }
        else if (token == "&" || token == "|" || token == "^") {
            if (depth < 2) return false;
            code.push_back(token == "&" ? OP_AND : token == "|" ? OP_OR : OP_XOR);
            depth--;
        } else if (token[0] == 'a' && token.size() > 1) {
            int index = 0;
            for (size_t i = 1; i < token.size(); i++) {
                if (token[i] < '0' || token[i] > '9') return false;
                index = index * 10 + (token[i] - '0');
            }
            if (index > 4000) return false;
            code.push_back((int16_t)(OP_INPUT + index));
            highest = std::max(highest, index);
            depth++;
        } else {
            return false;
        }
        if (depth > STACK_DEPTH) return false;
    }
    if (depth != 1) return false;
    *inputs_used = highest + 1;
    return true;
}

// One input may be replaced by a stuck value: `override_input` is its index or -1.
static inline void run_program(const int16_t* code, int length, const int* inputs,
                               const word* one, const word* zero,
                               int override_input, word override_one, word override_zero,
                               word& out_one, word& out_zero) {
    word stack_one[STACK_DEPTH];
    word stack_zero[STACK_DEPTH];
    int top = -1;
    for (int i = 0; i < length; i++) {
        int16_t op = code[i];
        if (op >= OP_INPUT) {
            int index = op - OP_INPUT;
            top++;
            if (index == override_input) {
                stack_one[top] = override_one;
                stack_zero[top] = override_zero;
            } else {
                int net = inputs[index];
                stack_one[top] = one[net];
                stack_zero[top] = zero[net];
            }
            continue;
        }
        switch (op) {
        case OP_ZERO: top++; stack_one[top] = 0; stack_zero[top] = ~(word)0; break;
        case OP_ONE: top++; stack_one[top] = ~(word)0; stack_zero[top] = 0; break;
        case OP_NOT: { word t = stack_one[top]; stack_one[top] = stack_zero[top]; stack_zero[top] = t; break; }
        case OP_AND:
            stack_one[top - 1] &= stack_one[top];
            stack_zero[top - 1] |= stack_zero[top];
            top--;
            break;
        case OP_OR:
            stack_one[top - 1] |= stack_one[top];
            stack_zero[top - 1] &= stack_zero[top];
            top--;
            break;
        case OP_XOR: {
            word a1 = stack_one[top - 1], a0 = stack_zero[top - 1];
            word b1 = stack_one[top], b0 = stack_zero[top];
            stack_one[top - 1] = (a1 & b0) | (a0 & b1);
            stack_zero[top - 1] = (a1 & b1) | (a0 & b0);
            top--;
            break;
        }
        }
    }
    out_one = stack_one[0];
    out_zero = stack_zero[0];
}

// MODEL

struct Fault {
    int value;
    int net;                         // stem net, or -1
    std::vector<std::pair<int, int>> branches;
};

struct Worker {
    std::vector<word> one, zero;
    std::vector<int> touched;
    std::vector<char> queued;
    std::vector<std::vector<int>> buckets;
    std::vector<int> override_input;
};

struct Simulator {
    int nets = 0;
    int gates = 0;
    std::vector<int> gate_out, gate_in_start, gate_in, gate_program, gate_level;
    std::vector<std::vector<int16_t>> programs;
    std::vector<int> fanout_start, fanout;
    std::vector<int> source_net;
    std::vector<int> observe_net, observe_kind;
    std::vector<int> net_observes_start, net_observes;
    std::vector<Fault> faults;
    int levels = 0;
    std::vector<word> good_one, good_zero;
    std::vector<Worker> workers;
    std::string error;
};

static void eval_gate(const Simulator& sim, int gate, const word* one, const word* zero,
                      int override_input, word override_one, word override_zero,
                      word& out_one, word& out_zero) {
    const std::vector<int16_t>& code = sim.programs[sim.gate_program[gate]];
    run_program(code.data(), (int)code.size(), &sim.gate_in[sim.gate_in_start[gate]], one, zero,
                override_input, override_one, override_zero, out_one, out_zero);
}

extern "C" {

const char* fs_error(void* handle) { return ((Simulator*)handle)->error.c_str(); }

void* fs_new(int nets, int gates, const int* gate_out, const int* gate_in_start, const int* gate_in,
             const int* gate_program, int program_count, const char* program_text,
             int sources, const int* source_net, int observes, const int* observe_net,
             const int* observe_kind) {
    Simulator* sim = new Simulator();
    sim->nets = nets;
    sim->gates = gates;
    sim->gate_out.assign(gate_out, gate_out + gates);
    sim->gate_in_start.assign(gate_in_start, gate_in_start + gates + 1);
    sim->gate_in.assign(gate_in, gate_in + gate_in_start[gates]);
    sim->gate_program.assign(gate_program, gate_program + gates);
    sim->source_net.assign(source_net, source_net + sources);
    sim->observe_net.assign(observe_net, observe_net + observes);
    sim->observe_kind.assign(observe_kind, observe_kind + observes);

    // compile each program once
    const char* cursor = program_text;
    std::vector<int> program_inputs;
    for (int p = 0; p < program_count; p++) {
        const char* end = strchr(cursor, '\n');
        std::string text = end ? std::string(cursor, end - cursor) : std::string(cursor);
        std::vector<int16_t> code;
        int used = 0;
        if (!compile_program(text.c_str(), code, &used)) {
            sim->error = "cannot compile program: " + text;
            return sim;
        }
        sim->programs.push_back(code);
        program_inputs.push_back(used);
        cursor = end ? end + 1 : cursor + text.size();
    }

    // levels and fanout
    std::vector<int> driver_level(nets, 0);
    std::vector<int> fanout_count(nets + 1, 0);
    sim->gate_level.assign(gates, 0);
    for (int g = 0; g < gates; g++) {
        int count = gate_in_start[g + 1] - gate_in_start[g];
        if (program_inputs[gate_program[g]] > count) {
            sim->error = "gate " + std::to_string(g) + " program reads more inputs than it has";
            return sim;
        }
        int level = 0;
        for (int i = gate_in_start[g]; i < gate_in_start[g + 1]; i++) {
            level = std::max(level, driver_level[gate_in[i]]);
            fanout_count[gate_in[i]]++;
        }
        sim->gate_level[g] = level;
        driver_level[gate_out[g]] = level + 1;
        sim->levels = std::max(sim->levels, level + 1);
    }
    sim->fanout_start.assign(nets + 1, 0);
    for (int n = 0; n < nets; n++) sim->fanout_start[n + 1] = sim->fanout_start[n] + fanout_count[n];
    sim->fanout.assign(sim->fanout_start[nets], 0);
    std::vector<int> fill(sim->fanout_start.begin(), sim->fanout_start.end() - 1);
    for (int g = 0; g < gates; g++) {
        for (int i = gate_in_start[g]; i < gate_in_start[g + 1]; i++) {
            int net = gate_in[i];
            // a gate reading one net twice is queued once
            if (fill[net] > sim->fanout_start[net] && sim->fanout[fill[net] - 1] == g) continue;
            sim->fanout[fill[net]++] = g;
        }
    }
    for (int n = 0; n < nets; n++)
        for (int k = fill[n]; k < sim->fanout_start[n + 1]; k++) sim->fanout[k] = -1;

    std::vector<int> observe_count(nets + 1, 0);
    for (int o = 0; o < observes; o++) observe_count[observe_net[o]]++;
    sim->net_observes_start.assign(nets + 1, 0);
    for (int n = 0; n < nets; n++)
        sim->net_observes_start[n + 1] = sim->net_observes_start[n] + observe_count[n];
    sim->net_observes.assign(observes, 0);
    std::vector<int> place(sim->net_observes_start.begin(), sim->net_observes_start.end() - 1);
    for (int o = 0; o < observes; o++) sim->net_observes[place[observe_net[o]]++] = o;
    return sim;
}

void fs_free(void* handle) { delete (Simulator*)handle; }

int fs_levels(void* handle) { return ((Simulator*)handle)->levels; }

void fs_set_faults(void* handle, int count, const int* value, const int* stem_net,
                   const int* branch_start, const int* branch_gate, const int* branch_input) {
    Simulator* sim = (Simulator*)handle;
    sim->faults.assign(count, Fault());
    for (int f = 0; f < count; f++) {
        Fault& fault = sim->faults[f];
        fault.value = value[f];
        fault.net = stem_net[f];
        for (int b = branch_start[f]; b < branch_start[f + 1]; b++)
            fault.branches.push_back(std::make_pair(branch_gate[b], branch_input[b]));
    }
}

}  // extern "C"

// GOOD SIMULATION

static void load_sources(Simulator& sim, const char* patterns, int first, int count) {
    int sources = (int)sim.source_net.size();
    for (int s = 0; s < sources; s++) {
        word one = 0, zero = 0;
        for (int lane = 0; lane < count; lane++) {
            char c = patterns[(size_t)(first + lane) * sources + s];
            if (c == '1') one |= (word)1 << lane;
            else if (c == '0') zero |= (word)1 << lane;
        }
        sim.good_one[sim.source_net[s]] = one;
        sim.good_zero[sim.source_net[s]] = zero;
    }
}

static void simulate_good(Simulator& sim) {
    for (int g = 0; g < sim.gates; g++) {
        word one, zero;
        eval_gate(sim, g, sim.good_one.data(), sim.good_zero.data(), -1, 0, 0, one, zero);
        sim.good_one[sim.gate_out[g]] = one;
        sim.good_zero[sim.gate_out[g]] = zero;
    }
}

// FAULT PROPAGATION

static void prepare_worker(Simulator& sim, Worker& worker) {
    if ((int)worker.one.size() != sim.nets) {
        worker.one.assign(sim.nets, 0);
        worker.zero.assign(sim.nets, 0);
        worker.queued.assign(sim.gates, 0);
        worker.buckets.assign(sim.levels + 1, std::vector<int>());
        worker.override_input.assign(sim.gates, -1);
    }
    memcpy(worker.one.data(), sim.good_one.data(), sizeof(word) * sim.nets);
    memcpy(worker.zero.data(), sim.good_zero.data(), sizeof(word) * sim.nets);
}

// Returns the lanes in which the fault is seen at an observe point of the mask.
static word propagate_fault(const Simulator& sim, Worker& worker, const Fault& fault,
                            const std::vector<char>& observed, word lanes) {
    word stuck_one = fault.value ? ~(word)0 : 0;
    word stuck_zero = ~stuck_one;
    word detected = 0;
    int lowest = sim.levels, highest = -1;
    word* one = worker.one.data();
    word* zero = worker.zero.data();

    auto schedule_fanout = [&](int net) {
        for (int k = sim.fanout_start[net]; k < sim.fanout_start[net + 1]; k++) {
            int gate = sim.fanout[k];
            if (gate < 0) break;
            if (worker.queued[gate]) continue;
            worker.queued[gate] = 1;
            int level = sim.gate_level[gate];
            worker.buckets[level].push_back(gate);
            lowest = std::min(lowest, level);
            highest = std::max(highest, level);
        }
    };
    auto set_net = [&](int net, word new_one, word new_zero) {
        if (new_one == one[net] && new_zero == zero[net]) return;
        // levelized order sets every net at most once per fault
        worker.touched.push_back(net);
        one[net] = new_one;
        zero[net] = new_zero;
        if (observed[net])
            detected |= ((sim.good_one[net] & new_zero) | (sim.good_zero[net] & new_one)) & lanes;
        schedule_fanout(net);
    };

    if (fault.net >= 0) {
        set_net(fault.net, stuck_one, stuck_zero);
    } else {
        for (const auto& branch : fault.branches) worker.override_input[branch.first] = branch.second;
        for (const auto& branch : fault.branches) {
            int gate = branch.first;
            if (worker.queued[gate]) continue;
            worker.queued[gate] = 1;
            int level = sim.gate_level[gate];
            worker.buckets[level].push_back(gate);
            lowest = std::min(lowest, level);
            highest = std::max(highest, level);
        }
    }

    for (int level = lowest; level <= highest; level++) {
        std::vector<int>& bucket = worker.buckets[level];
        for (size_t k = 0; k < bucket.size(); k++) {
            int gate = bucket[k];
            worker.queued[gate] = 0;
            word new_one, new_zero;
            eval_gate(sim, gate, one, zero, worker.override_input[gate], stuck_one, stuck_zero,
                      new_one, new_zero);
            set_net(sim.gate_out[gate], new_one, new_zero);
        }
        bucket.clear();
    }

    for (const auto& branch : fault.branches) worker.override_input[branch.first] = -1;
    for (int net : worker.touched) {
        one[net] = sim.good_one[net];
        zero[net] = sim.good_zero[net];
    }
    worker.touched.clear();
    return detected;
}

static std::vector<char> observe_mask(const Simulator& sim, int kinds) {
    std::vector<char> observed(sim.nets, 0);
    for (size_t o = 0; o < sim.observe_net.size(); o++)
        if (kinds & (1 << sim.observe_kind[o])) observed[sim.observe_net[o]] = 1;
    return observed;
}

extern "C" {

// Simulates patterns (count x sources characters 0/1/X) against the selected faults whose
// `first` entry is negative, and stores the first detecting pattern in it.
int fs_simulate(void* handle, int count, const char* patterns, int kinds, int selected,
                const int* fault_index, int* first, int threads) {
    Simulator* sim = (Simulator*)handle;
    if (threads < 1) threads = 1;
    sim->good_one.assign(sim->nets, 0);
    sim->good_zero.assign(sim->nets, 0);
    if ((int)sim->workers.size() != threads) sim->workers.assign(threads, Worker());
    std::vector<char> observed = observe_mask(*sim, kinds);
    int detections = 0;
    for (int base = 0; base < count; base += 64) {
        int lanes_used = std::min(64, count - base);
        word lanes = lanes_used == 64 ? ~(word)0 : (((word)1 << lanes_used) - 1);
        load_sources(*sim, patterns, base, lanes_used);
        simulate_good(*sim);
        std::vector<int> pending;
        for (int k = 0; k < selected; k++)
            if (first[k] < 0) pending.push_back(k);
        if (pending.empty()) break;
        std::vector<int> found(threads, 0);
        auto work = [&](int t) {
            Worker& worker = sim->workers[t];
            prepare_worker(*sim, worker);
            for (size_t k = t; k < pending.size(); k += threads) {
                int index = pending[k];
                word detected = propagate_fault(*sim, worker, sim->faults[fault_index[index]],
                                                observed, lanes);
                if (detected) {
                    first[index] = base + __builtin_ctzll(detected);
                    found[t]++;
                }
            }
        };
        if (threads == 1) {
            work(0);
        } else {
            std::vector<std::thread> pool;
            for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
            for (auto& thread : pool) thread.join();
        }
        for (int t = 0; t < threads; t++) detections += found[t];
    }
    return detections;
}

// Good values at the observe points of the mask, X elsewhere.
void fs_expect(void* handle, int count, const char* patterns, int kinds, char* out) {
    Simulator* sim = (Simulator*)handle;
    sim->good_one.assign(sim->nets, 0);
    sim->good_zero.assign(sim->nets, 0);
    int observes = (int)sim->observe_net.size();
    for (int base = 0; base < count; base += 64) {
        int lanes_used = std::min(64, count - base);
        load_sources(*sim, patterns, base, lanes_used);
        simulate_good(*sim);
        for (int o = 0; o < observes; o++) {
            int net = sim->observe_net[o];
            bool shown = kinds & (1 << sim->observe_kind[o]);
            for (int lane = 0; lane < lanes_used; lane++) {
                char c = 'X';
                if (shown && (sim->good_one[net] >> lane & 1)) c = '1';
                else if (shown && (sim->good_zero[net] >> lane & 1)) c = '0';
                out[(size_t)(base + lane) * observes + o] = c;
            }
        }
    }
}

// Net values of one pattern.
// Values of chosen nets, a list of its own for each pattern, 64 patterns a pass
void fs_probe(void* handle, int count, const char* patterns, int probes, const int* nets, char* out) {
    Simulator* sim = (Simulator*)handle;
    sim->good_one.assign(sim->nets, 0);
    sim->good_zero.assign(sim->nets, 0);
    for (int base = 0; base < count; base += 64) {
        int lanes_used = std::min(64, count - base);
        load_sources(*sim, patterns, base, lanes_used);
        simulate_good(*sim);
        for (int lane = 0; lane < lanes_used; lane++)
            for (int p = 0; p < probes; p++) {
                size_t slot = (size_t)(base + lane) * probes + p;
                int net = nets[slot];
                char c = 'X';
                if (net >= 0 && (sim->good_one[net] >> lane & 1)) c = '1';
                else if (net >= 0 && (sim->good_zero[net] >> lane & 1)) c = '0';
                out[slot] = c;
            }
    }
}

void fs_net_values(void* handle, const char* pattern, char* out) {
    Simulator* sim = (Simulator*)handle;
    sim->good_one.assign(sim->nets, 0);
    sim->good_zero.assign(sim->nets, 0);
    load_sources(*sim, pattern, 0, 1);
    simulate_good(*sim);
    for (int n = 0; n < sim->nets; n++)
        out[n] = (sim->good_one[n] & 1) ? '1' : (sim->good_zero[n] & 1) ? '0' : 'X';
}

// Blocking proof: `values` are the net values with every non-constant source X. The fault's
// effect is carried forward as X; a gate whose output stays binary blocks it. Returns 1 when
// no observe point of the mask is reached.
int fs_blocked(void* handle, const char* values, int fault_index, int kinds) {
    Simulator* sim = (Simulator*)handle;
    const Fault& fault = sim->faults[fault_index];
    std::vector<char> observed = observe_mask(*sim, kinds);
    std::vector<int> cone;
    std::vector<char> in_cone(sim->gates, 0);
    std::vector<int> work;
    if (fault.net >= 0) {
        if (observed[fault.net]) return 0;
        work.push_back(fault.net);
    } else {
        for (const auto& branch : fault.branches)
            if (!in_cone[branch.first]) {
                in_cone[branch.first] = 1;
                cone.push_back(branch.first);
                work.push_back(sim->gate_out[branch.first]);
            }
    }
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        for (int k = sim->fanout_start[net]; k < sim->fanout_start[net + 1]; k++) {
            int gate = sim->fanout[k];
            if (gate < 0) break;
            if (in_cone[gate]) continue;
            in_cone[gate] = 1;
            cone.push_back(gate);
            work.push_back(sim->gate_out[gate]);
        }
    }
    std::sort(cone.begin(), cone.end());

    std::unordered_map<int, std::pair<word, word>> changed;
    auto value_of = [&](int net, word& one, word& zero) {
        auto found = changed.find(net);
        if (found != changed.end()) {
            one = found->second.first;
            zero = found->second.second;
        } else {
            one = values[net] == '1';
            zero = values[net] == '0';
        }
    };
    if (fault.net >= 0) changed[fault.net] = std::make_pair((word)0, (word)0);
    for (int gate : cone) {
        int override_input = -1;
        for (const auto& branch : fault.branches)
            if (branch.first == gate) override_input = branch.second;
        int start = sim->gate_in_start[gate], end = sim->gate_in_start[gate + 1];
        bool touched = override_input >= 0;
        std::vector<int> local(end - start);
        std::vector<word> one(end - start), zero(end - start);
        for (int i = start; i < end; i++) {
            local[i - start] = i - start;
            value_of(sim->gate_in[i], one[i - start], zero[i - start]);
            if (changed.count(sim->gate_in[i])) touched = true;
        }
        if (!touched) continue;
        const std::vector<int16_t>& code = sim->programs[sim->gate_program[gate]];
        word out_one, out_zero;
        run_program(code.data(), (int)code.size(), local.data(), one.data(), zero.data(),
                    override_input, 0, 0, out_one, out_zero);
        if ((out_one | out_zero) & 1) continue;
        int net = sim->gate_out[gate];
        changed[net] = std::make_pair((word)0, (word)0);
        if (observed[net]) return 0;
    }
    return 1;
}

// Evaluates one program over single values 0, 1 or 2 (X); returns 0, 1 or 2, or -1 when the
// program does not compile or reads more inputs than given.
int fs_evaluate(const char* program, int count, const signed char* inputs) {
    std::vector<int16_t> code;
    int used = 0;
    if (!compile_program(program, code, &used) || used > count) return -1;
    std::vector<word> one(count), zero(count);
    std::vector<int> index(count);
    for (int i = 0; i < count; i++) {
        one[i] = inputs[i] == 1;
        zero[i] = inputs[i] == 0;
        index[i] = i;
    }
    word out_one, out_zero;
    run_program(code.data(), (int)code.size(), index.data(), one.data(), zero.data(), -1, 0, 0,
                out_one, out_zero);
    if (out_one & 1) return 1;
    if (out_zero & 1) return 0;
    return 2;
}

}  // extern "C"
