#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

namespace {

constexpr int kLanes = 8;
constexpr int kBanks = 20;
constexpr int kClasses = 4;
constexpr int kBanksPerClass = 5;
constexpr int kSamplesPerFrame = 64;
constexpr int kSamplesPerLane = 8;
constexpr int kKilocycle = 1000;
constexpr int kMaxLaneCrossings = 32;
constexpr int kLatencyBins = 4096;

// bank of (from, to, threshold), -1 where the threshold is not crossed
int bank_table[4][4][3];

void build_bank_table()
{
    std::memset(bank_table, -1, sizeof(bank_table));
    int bank = 0;
    for (int from = 0; from < 4; ++from) {
        for (int to = 0; to < 4; ++to) {
            if (from == to)
                continue;
            int low = std::min(from, to);
            int high = std::max(from, to);
            for (int threshold = low; threshold < high; ++threshold)
                bank_table[from][to][threshold] = bank++;
        }
    }
}

struct Random {
    uint64_t state[4];

    static uint64_t splitmix(uint64_t &x)
    {
        uint64_t z = (x += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }

    explicit Random(uint64_t seed)
    {
        for (auto &word : state)
            word = splitmix(seed);
    }

    static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

    uint64_t next()
    {
        uint64_t result = rotl(state[1] * 5, 7) * 9;
        uint64_t t = state[1] << 17;
        state[2] ^= state[0];
        state[3] ^= state[1];
        state[1] ^= state[2];
        state[0] ^= state[3];
        state[2] ^= t;
        state[3] = rotl(state[3], 45);
        return result;
    }

    double uniform() { return (next() >> 11) * 0x1.0p-53; }
};

struct Crossing {
    int candidate;
    int bank;
};

struct LaneFrame {
    int count = 0;
    Crossing crossing[kMaxLaneCrossings];
};

// random pam4 symbols with linear edges, sampled at 64 samples per frame
class Traffic {
public:
    Traffic(Random &random, double ui, double rise) : random_(random), ui_(ui), rise_(rise * ui)
    {
        phase_ = random_.uniform() * ui_;
        symbol_ = static_cast<int>(random_.next() >> 62);
    }

    double phase() const { return phase_; }

    // frames must be taken in order, because crossings past a frame end are held for the next
    void frame(int64_t n, LaneFrame (&lanes)[kLanes])
    {
        for (int lane = 0; lane < kLanes; ++lane) {
            lanes[lane] = next_[lane];
            next_[lane].count = 0;
        }

        double frame_end = static_cast<double>(n + 1) * kSamplesPerFrame;
        while (true) {
            double edge = phase_ + static_cast<double>(edge_index_) * ui_;
            if (edge - rise_ / 2 >= frame_end)
                break;
            ++edge_index_;

            int from = symbol_;
            int to = static_cast<int>(random_.next() >> 62);
            symbol_ = to;
            if (from == to)
                continue;

            int low = std::min(from, to);
            int high = std::max(from, to);
            for (int threshold = low; threshold < high; ++threshold) {
                double fraction = (threshold + 0.5 - from) / (to - from);
                double time = edge - rise_ / 2 + rise_ * fraction;
                int64_t sample = static_cast<int64_t>(std::ceil(time));
                int64_t crossing_frame = sample / kSamplesPerFrame;
                int in_frame = static_cast<int>(sample - crossing_frame * kSamplesPerFrame);
                int lane = in_frame / kSamplesPerLane;
                int interval = in_frame % kSamplesPerLane;

                LaneFrame *target;
                if (crossing_frame == n)
                    target = &lanes[lane];
                else if (crossing_frame == n + 1)
                    target = &next_[lane];
                else {
                    std::fprintf(stderr, "error: crossing at sample %lld outside frames %lld and %lld\n",
                                 static_cast<long long>(sample), static_cast<long long>(n),
                                 static_cast<long long>(n + 1));
                    std::exit(2);
                }
                if (target->count == kMaxLaneCrossings) {
                    std::fprintf(stderr, "error: more than %d crossings in one lane window\n", kMaxLaneCrossings);
                    std::exit(2);
                }
                target->crossing[target->count++] = {3 * interval + threshold, bank_table[from][to][threshold]};
            }
        }

        for (auto &lane : lanes) {
            std::sort(lane.crossing, lane.crossing + lane.count,
                      [](const Crossing &x, const Crossing &y) { return x.candidate < y.candidate; });
        }
    }

private:
    Random &random_;
    double ui_;
    double rise_;
    double phase_;
    int symbol_;
    int64_t edge_index_ = 1;
    LaneFrame next_[kLanes];
};

// per-bank ready list of entry cycles, oldest first
struct ReadyList {
    int64_t entry[64];
    int head = 0;
    int size = 0;

    void push(int64_t cycle) { entry[(head + size++) & 63] = cycle; }
    int64_t pop()
    {
        int64_t cycle = entry[head];
        head = (head + 1) & 63;
        --size;
        return cycle;
    }
    int64_t oldest() const { return entry[head]; }
};

struct Request {
    bool valid = false;
    bool more = false;
    int age = 0;
};

struct Payload {
    bool valid = false;
    int bank = 0;
    int64_t entry = 0;
};

struct Options {
    uint64_t seed = 1;
    double crossings = 1e8;
    double rate = 14.1;
    double rise = 0.3;
    int timers = 6;
    int slots = 48;
    bool discount = true;
    bool fill_first = true;
};

void usage()
{
    std::fprintf(stderr,
                 "usage: binpath_model [--seed N] [--crossings N] [--rate GBD] [--rise UI] [--timers N]\n"
                 "                     [--slots N] [--no-discount] [--age-only]\n");
    std::exit(2);
}

Options parse(int argc, char **argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string name = argv[i];
        auto value = [&]() -> const char * {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (name == "--seed")
            options.seed = std::strtoull(value(), nullptr, 0);
        else if (name == "--crossings")
            options.crossings = std::atof(value());
        else if (name == "--rate")
            options.rate = std::atof(value());
        else if (name == "--rise")
            options.rise = std::atof(value());
        else if (name == "--timers")
            options.timers = std::atoi(value());
        else if (name == "--slots")
            options.slots = std::atoi(value());
        else if (name == "--no-discount")
            options.discount = false;
        else if (name == "--age-only")
            options.fill_first = false;
        else
            usage();
    }
    if (options.rate <= 1.0 || options.rate > 16.0 || options.rise < 0.0 || options.rise >= 1.0 ||
        options.timers < 1 || options.timers > 24 || options.slots < 1 || options.slots > 64 ||
        options.crossings < 1)
        usage();
    return options;
}

struct Spread {
    uint64_t minimum = UINT64_MAX;
    uint64_t maximum = 0;
    uint64_t sum = 0;
    uint64_t count = 0;

    void add(uint64_t value)
    {
        minimum = std::min(minimum, value);
        maximum = std::max(maximum, value);
        sum += value;
        ++count;
    }
    double mean() const { return count ? static_cast<double>(sum) / count : 0.0; }
};

} // namespace

int main(int argc, char **argv)
{
    Options options = parse(argc, argv);
    build_bank_table();

    Random random(options.seed);
    double ui = kSamplesPerFrame / options.rate;
    Traffic traffic(random, ui, options.rise);

    std::printf("seed %llu\n", static_cast<unsigned long long>(options.seed));
    std::printf("symbol_rate_gbd %.3f\n", options.rate);
    std::printf("ui_samples %.6f\n", ui);
    std::printf("start_phase_samples %.6f\n", traffic.phase());
    std::printf("edge_rise_ui %.3f\n", options.rise);
    std::printf("timers_per_lane %d\n", options.timers);
    std::printf("queue_slots %d\n", options.slots);
    std::printf("grant_discount %s\n", options.discount ? "on" : "off");
    std::printf("arbitration %s\n", options.fill_first ? "fill_then_age" : "age_only");

    // lane queues and registers
    static ReadyList ready[kLanes][kBanks];
    int occupancy[kLanes] = {};
    int bank_backlog[kBanks] = {};
    Request request[kLanes][kBanks];
    int fill[kLanes] = {};
    int grant[kLanes][kClasses];
    Payload payload[kLanes][kClasses];
    for (auto &lane : grant)
        std::fill(lane, lane + kClasses, -1);

    // statistics
    uint64_t crossings = 0;
    uint64_t timer_overflow = 0;
    uint64_t entered = 0;
    uint64_t lost = 0;
    uint64_t lost_per_lane[kLanes] = {};
    uint64_t loss_events = 0;
    int64_t first_loss_cycle = -1;
    uint64_t binned = 0;
    uint64_t empty_grants = 0;
    uint64_t double_bank_updates = 0;
    uint64_t idle_on_conflict = 0;
    uint64_t bank_cycles_over_ten = 0;
    std::vector<uint64_t> occupancy_histogram(options.slots + 1, 0);
    std::vector<uint64_t> latency_histogram(kLatencyBins, 0);
    uint64_t latency_sum = 0;
    int64_t latency_max = 0;
    Spread crossings_per_kcycle;
    Spread binned_per_kcycle;
    uint64_t kcycle_crossings = 0;
    uint64_t kcycle_binned = 0;

    uint64_t target = static_cast<uint64_t>(options.crossings);
    bool traffic_on = true;
    int64_t traffic_cycles = 0;
    int64_t cycle = 0;

    for (;; ++cycle) {
        // bank update from last cycle's payload
        bool bank_updated[kBanks] = {};
        for (int lane = 0; lane < kLanes; ++lane) {
            for (int port = 0; port < kClasses; ++port) {
                Payload &word = payload[lane][port];
                if (!word.valid)
                    continue;
                if (bank_updated[word.bank])
                    ++double_bank_updates;
                bank_updated[word.bank] = true;
                int64_t latency = cycle - word.entry;
                latency_sum += latency;
                latency_max = std::max(latency_max, latency);
                ++latency_histogram[std::min<int64_t>(latency, kLatencyBins - 1)];
                ++binned;
                ++kcycle_binned;
            }
        }

        // pop on last cycle's grant, payload registered
        int popped[kLanes] = {};
        for (int lane = 0; lane < kLanes; ++lane) {
            for (int port = 0; port < kClasses; ++port) {
                Payload &word = payload[lane][port];
                word.valid = false;
                if (grant[lane][port] < 0)
                    continue;
                int bank = port * kBanksPerClass + grant[lane][port];
                ReadyList &list = ready[lane][bank];
                if (list.size == 0) {
                    ++empty_grants;
                    continue;
                }
                word.valid = true;
                word.bank = bank;
                word.entry = list.pop();
                --occupancy[lane];
                ++popped[lane];
                --bank_backlog[bank];
            }
        }

        // arbitration on the registered requests
        int next_grant[kLanes][kClasses];
        for (auto &lane : next_grant)
            std::fill(lane, lane + kClasses, -1);
        int start_bank = static_cast<int>(cycle % kBanksPerClass);
        int first_lane = static_cast<int>(cycle % kLanes);
        for (int port = 0; port < kClasses; ++port) {
            bool port_free[kLanes];
            std::fill(port_free, port_free + kLanes, true);
            for (int step = 0; step < kBanksPerClass; ++step) {
                int offset = (start_bank + step) % kBanksPerClass;
                int bank = port * kBanksPerClass + offset;
                int best_lane = -1;
                int best_priority = -1;
                bool requested = false;
                for (int turn = 0; turn < kLanes; ++turn) {
                    int lane = (first_lane + turn) % kLanes;
                    const Request &wanted = request[lane][bank];
                    if (!wanted.valid)
                        continue;
                    int age = wanted.age;

                    // last cycle's grant is popped only now, so the request and the fill class still count its
                    // record, and only the age class is discounted
                    if (options.discount && grant[lane][port] == offset) {
                        if (!wanted.more)
                            continue;
                        age = 0;
                    }
                    requested = true;
                    if (!port_free[lane])
                        continue;

                    // fill class ahead of age class
                    int priority = options.fill_first ? fill[lane] * 4 + age : age;
                    if (priority > best_priority) {
                        best_priority = priority;
                        best_lane = lane;
                    }
                }
                if (best_lane >= 0) {
                    next_grant[best_lane][port] = offset;
                    port_free[best_lane] = false;
                } else if (requested) {
                    ++idle_on_conflict;
                }
            }
        }
        std::memcpy(grant, next_grant, sizeof(grant));

        // entries of this frame
        // a slot popped in this cycle returns to the free list at its end and serves entries from the next cycle
        if (traffic_on) {
            LaneFrame frame[kLanes];
            traffic.frame(cycle, frame);
            for (int lane = 0; lane < kLanes; ++lane) {
                crossings += frame[lane].count;
                kcycle_crossings += frame[lane].count;
                int timed = std::min(frame[lane].count, options.timers);
                timer_overflow += frame[lane].count - timed;
                int free_slots = options.slots - occupancy[lane] - popped[lane];
                if (timed > free_slots) {
                    ++loss_events;
                    if (first_loss_cycle < 0)
                        first_loss_cycle = cycle;
                }
                for (int record = 0; record < timed; ++record) {
                    ++entered;
                    if (record >= free_slots) {
                        ++lost;
                        ++lost_per_lane[lane];
                        continue;
                    }
                    int bank = frame[lane].crossing[record].bank;
                    ready[lane][bank].push(cycle);
                    ++bank_backlog[bank];
                }
                occupancy[lane] += std::min(timed, std::max(free_slots, 0));
            }
        }

        // request register after pops and entries
        for (int lane = 0; lane < kLanes; ++lane) {
            fill[lane] = std::min(3, occupancy[lane] / 12);
            for (int bank = 0; bank < kBanks; ++bank) {
                const ReadyList &list = ready[lane][bank];
                Request &out = request[lane][bank];
                out.valid = list.size > 0;
                out.more = list.size > 1;
                out.age = out.valid ? static_cast<int>(std::min<int64_t>(3, (cycle - list.oldest()) / 4)) : 0;
            }
        }

        // occupancy and throughput
        bool pipeline_busy = false;
        for (int lane = 0; lane < kLanes; ++lane) {
            if (traffic_on)
                ++occupancy_histogram[occupancy[lane]];
            pipeline_busy |= occupancy[lane] > 0;
            for (int port = 0; port < kClasses; ++port)
                pipeline_busy |= grant[lane][port] >= 0 || payload[lane][port].valid;
        }
        if (traffic_on) {
            for (int bank = 0; bank < kBanks; ++bank)
                bank_cycles_over_ten += bank_backlog[bank] > 10;
            if ((cycle + 1) % kKilocycle == 0) {
                if (cycle + 1 > kKilocycle) {
                    crossings_per_kcycle.add(kcycle_crossings);
                    binned_per_kcycle.add(kcycle_binned);
                }
                kcycle_crossings = 0;
                kcycle_binned = 0;
                if (crossings >= target) {
                    traffic_on = false;
                    traffic_cycles = cycle + 1;
                }
            }
        } else if (!pipeline_busy) {
            break;
        }
    }

    // figures
    uint64_t lane_cycles = static_cast<uint64_t>(traffic_cycles) * kLanes;
    double occupancy_sum = 0.0;
    int occupancy_max = 0;
    uint64_t above_24 = 0;
    uint64_t above_32 = 0;
    uint64_t above_40 = 0;
    for (int level = 0; level <= options.slots; ++level) {
        uint64_t count = occupancy_histogram[level];
        occupancy_sum += static_cast<double>(level) * count;
        if (count)
            occupancy_max = level;
        above_24 += level > 24 ? count : 0;
        above_32 += level > 32 ? count : 0;
        above_40 += level > 40 ? count : 0;
    }
    uint64_t latency_above_8 = 0;
    uint64_t latency_above_16 = 0;
    uint64_t latency_above_32 = 0;
    for (int latency = 0; latency < kLatencyBins; ++latency) {
        latency_above_8 += latency > 8 ? latency_histogram[latency] : 0;
        latency_above_16 += latency > 16 ? latency_histogram[latency] : 0;
        latency_above_32 += latency > 32 ? latency_histogram[latency] : 0;
    }
    auto fraction = [](uint64_t part, uint64_t whole) { return whole ? static_cast<double>(part) / whole : 0.0; };

    std::printf("traffic_cycles %lld\n", static_cast<long long>(traffic_cycles));
    std::printf("drain_cycles %lld\n", static_cast<long long>(cycle + 1 - traffic_cycles));
    std::printf("crossings %llu\n", static_cast<unsigned long long>(crossings));
    std::printf("crossings_per_cycle %.4f\n", static_cast<double>(crossings) / traffic_cycles);
    std::printf("timer_overflow %llu\n", static_cast<unsigned long long>(timer_overflow));
    std::printf("records_entered %llu\n", static_cast<unsigned long long>(entered));
    std::printf("records_lost_queue_full %llu\n", static_cast<unsigned long long>(lost));
    std::printf("records_lost_per_lane");
    for (auto count : lost_per_lane)
        std::printf(" %llu", static_cast<unsigned long long>(count));
    std::printf("\n");
    std::printf("loss_events %llu lane-cycles, first in cycle %lld\n", static_cast<unsigned long long>(loss_events),
                static_cast<long long>(first_loss_cycle));
    std::printf("records_binned %llu\n", static_cast<unsigned long long>(binned));
    std::printf("crossings_per_kcycle min %llu mean %.1f max %llu over %llu kcycles\n",
                static_cast<unsigned long long>(crossings_per_kcycle.minimum), crossings_per_kcycle.mean(),
                static_cast<unsigned long long>(crossings_per_kcycle.maximum),
                static_cast<unsigned long long>(crossings_per_kcycle.count));
    std::printf("binned_per_kcycle min %llu mean %.1f max %llu over %llu kcycles\n",
                static_cast<unsigned long long>(binned_per_kcycle.minimum), binned_per_kcycle.mean(),
                static_cast<unsigned long long>(binned_per_kcycle.maximum),
                static_cast<unsigned long long>(binned_per_kcycle.count));
    std::printf("queue_occupancy_max %d\n", occupancy_max);
    std::printf("queue_occupancy_mean %.3f\n", occupancy_sum / lane_cycles);
    std::printf("queue_occupancy_above_24 %llu lane-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(above_24), fraction(above_24, lane_cycles));
    std::printf("queue_occupancy_above_32 %llu lane-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(above_32), fraction(above_32, lane_cycles));
    std::printf("queue_occupancy_above_40 %llu lane-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(above_40), fraction(above_40, lane_cycles));
    std::printf("bank_backlog_above_10 fraction %.4f\n",
                fraction(bank_cycles_over_ten, static_cast<uint64_t>(traffic_cycles) * kBanks));
    std::printf("bank_utilization %.4f\n", fraction(binned, static_cast<uint64_t>(cycle + 1) * kBanks));
    std::printf("bank_idle_on_port_conflict %llu bank-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(idle_on_conflict),
                fraction(idle_on_conflict, static_cast<uint64_t>(cycle + 1) * kBanks));
    std::printf("latency_entry_to_update_mean %.3f cycles\n", fraction(latency_sum, binned));
    std::printf("latency_entry_to_update_max %lld cycles\n", static_cast<long long>(latency_max));
    std::printf("latency_above_8 fraction %.3e\n", fraction(latency_above_8, binned));
    std::printf("latency_above_16 fraction %.3e\n", fraction(latency_above_16, binned));
    std::printf("latency_above_32 fraction %.3e\n", fraction(latency_above_32, binned));
    std::printf("grants_on_empty_list %llu\n", static_cast<unsigned long long>(empty_grants));
    std::printf("bank_double_updates %llu\n", static_cast<unsigned long long>(double_bank_updates));

    // consistency of the model itself
    bool balanced = entered + timer_overflow == crossings && binned + lost == entered;
    bool exact = !options.discount || empty_grants == 0;
    bool ok = balanced && exact && double_bank_updates == 0;
    std::printf("check record_balance %s\n", balanced ? "pass" : "FAIL");
    if (options.discount)
        std::printf("check no_grant_without_record %s\n", exact ? "pass" : "FAIL");
    std::printf("check one_update_per_bank_cycle %s\n", double_bank_updates == 0 ? "pass" : "FAIL");
    return ok ? 0 : 1;
}
