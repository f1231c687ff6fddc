// Bus bridge testbench

#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vbus_bridge.h"
#include "verilated.h"

struct Request {
    bool     write;
    uint32_t address;
    uint32_t data;
    int      number;
};

struct Answer {
    int      number;
    uint32_t data;
    int      status;
    uint64_t sys_cycle;
    uint64_t start_cycle;
};

struct Execution {
    bool     write;
    uint32_t address;
    uint32_t data;
    uint64_t time_ps;
};

class BridgeBench {
  public:
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vbus_bridge>      dut;
    uint64_t now_ps = 0;
    int      failures = 0;

    uint64_t sys_half = 4000, target_half = 6110;
    uint64_t sys_next = 0, target_next = 1111;
    bool     sys_level = false, target_level = false;
    uint64_t sys_cycles = 0, target_cycles = 0;

    // Master model, reacting to what it saw before each edge
    std::deque<Request> queue;
    std::vector<Answer> answers;
    bool     busy = false;
    Request  current{};
    uint64_t current_start = 0;
    bool     back_to_back = false;

    // Target model
    uint32_t registers[256] = {};
    std::vector<Execution> executions;
    int  latency = 1;
    bool hang = false;
    bool target_busy = false;
    int  countdown = 0;
    bool target_ready_high = false;
    uint8_t status_for[256] = {};

    bool release_sys = false, release_target = false;
    uint64_t target_release_ps = 0;

    BridgeBench() {
        context = std::make_unique<VerilatedContext>();
        dut = std::make_unique<Vbus_bridge>(context.get());
        dut->rst_sys = 1;
        dut->rst_target = 1;
        dut->eval();
    }

    ~BridgeBench() { dut->final(); }

    bool check(bool condition, const char *format, ...) {
        if (condition)
            return true;
        va_list arguments;
        va_start(arguments, format);
        printf("  FAIL at %.3f us: ", now_ps / 1e6);
        vprintf(format, arguments);
        printf("\n");
        va_end(arguments);
        failures++;
        return false;
    }

    void step() {
        uint64_t next = std::min(sys_next, target_next);
        now_ps = next;
        context->time(now_ps);
        bool sys_rise = false, target_rise = false;

        // Sample what each side sees just before its edge
        bool ready_before = dut->bus_ready;
        uint32_t data_before = dut->bus_read_data;
        int status_before = dut->bus_status;
        bool valid_before = dut->target_valid;

        if (sys_next == now_ps) {
            sys_level = !sys_level;
            sys_next += sys_half;
            sys_rise = sys_level;
        }
        if (target_next == now_ps) {
            target_level = !target_level;
            target_next += target_half;
            target_rise = target_level;
        }
        dut->clk_sys = sys_level;
        dut->clk_target = target_level;
        dut->eval();
        if (sys_rise) on_sys(ready_before, data_before, status_before);
        if (target_rise) on_target(valid_before);
        dut->eval();
        if (context->gotError() || context->gotFinish()) {
            check(false, "assertion fired");
            throw std::runtime_error("assertion");
        }
    }

    void run_sys(uint64_t cycles) {
        uint64_t end = sys_cycles + cycles;
        while (sys_cycles < end)
            step();
    }

    void on_sys(bool ready, uint32_t data, int status) {
        sys_cycles++;
        if (release_sys) { dut->rst_sys = 0; release_sys = false; }
        if (dut->rst_sys) {
            busy = false;
            dut->bus_valid = 0;
            return;
        }
        if (busy && ready) {
            answers.push_back(Answer{current.number, data, status, sys_cycles, current_start});
            busy = false;
            dut->bus_valid = 0;
        }
        if (!busy && !queue.empty() && (back_to_back || !dut->bus_valid)) {
            current = queue.front();
            queue.pop_front();
            busy = true;
            current_start = sys_cycles;
            dut->bus_valid = 1;
            dut->bus_write = current.write;
            dut->bus_address = current.address;
            dut->bus_write_data = current.data;
        }
    }

    void on_target(bool valid) {
        target_cycles++;
        if (release_target) { dut->rst_target = 0; release_target = false; target_release_ps = now_ps; }
        if (dut->rst_target) {
            target_busy = false;
            target_ready_high = false;
            dut->target_ready = 0;
            return;
        }
        if (target_ready_high) {
            target_ready_high = false;
            dut->target_ready = 0;
            return;
        }
        if (!target_busy && valid) {
            target_busy = true;
            countdown = latency;
        }
        if (target_busy && !hang) {
            if (countdown-- > 0)
                return;
            uint32_t address = dut->target_address & 0xFF;
            Execution execution{bool(dut->target_write), dut->target_address, dut->target_write_data, now_ps};
            executions.push_back(execution);
            uint8_t status = status_for[address];
            if (execution.write && status == 0)
                registers[address] = execution.data;
            dut->target_read_data = execution.write ? 0 : registers[address] ^ 0x5A000000u;
            dut->target_status = status;
            dut->target_ready = 1;
            target_ready_high = true;
            target_busy = false;
        }
    }

    void start() {
        for (int index = 0; index < 20; index++)
            step();
        release_sys = true;
        release_target = true;
        run_sys(20);
    }

    bool wait_answers(size_t count, uint64_t cycles) {
        uint64_t end = sys_cycles + cycles;
        while (answers.size() < count && sys_cycles < end)
            step();
        return answers.size() >= count;
    }
};

// Bad input: accesses with different data and addresses go out, but the harness expects the first value everywhere
static void test_basic(BridgeBench &bench, bool bad) {
    bench.start();
    int number = 0;
    for (int latency = 0; latency < 6; latency++) {
        bench.latency = latency;
        bench.back_to_back = latency % 2;
        printf("  slave latency %d%s\n", latency, bench.back_to_back ? ", back to back" : "");
        for (uint32_t index = 0; index < 8; index++)
            bench.queue.push_back(Request{true, 0x4000 + index, 0x1000u * latency + index, number++});
        for (uint32_t index = 0; index < 8; index++)
            bench.queue.push_back(Request{false, 0x4000 + index, 0, number++});
        size_t base = bench.answers.size();
        bench.check(bench.wait_answers(base + 16, 2000), "accesses did not finish");
        for (uint32_t index = 0; index < 8 && bench.answers.size() >= base + 16; index++) {
            const Answer &answer = bench.answers[base + 8 + index];
            uint32_t expected = (0x1000u * latency + (bad ? 0 : index)) ^ 0x5A000000u;
            bench.check(answer.status == 0 && answer.data == expected, "read %u returned %08x status %d", index,
                        answer.data, answer.status);
        }
    }
    printf("  target statuses pass through\n");
    bench.status_for[0x10] = 5;
    bench.status_for[0x11] = 6;
    bench.queue.push_back(Request{true, 0x0010, 7, number++});
    bench.queue.push_back(Request{false, 0x0011, 0, number++});
    size_t base = bench.answers.size();
    bench.check(bench.wait_answers(base + 2, 200), "status accesses did not finish");
    if (bench.answers.size() >= base + 2)
        bench.check(bench.answers[base].status == 5 && bench.answers[base + 1].status == 6, "statuses %d %d",
                    bench.answers[base].status, bench.answers[base + 1].status);
    bench.check(bench.executions.size() == size_t(number), "%zu executions for %d accesses",
                bench.executions.size(), number);
}

// Bad input: the target reset is released before the access
static void test_target_in_reset(BridgeBench &bench, bool bad) {
    bench.start();
    bench.dut->rst_target = 1;
    bench.run_sys(10);
    if (bad) {
        bench.release_target = true;
        bench.run_sys(20);
    }
    printf("  accesses while the target is in reset\n");
    for (int index = 0; index < 4; index++)
        bench.queue.push_back(Request{index % 2 == 0, 0x0020, 0x77, index});
    bench.check(bench.wait_answers(4, 200), "accesses to a target in reset did not finish");
    for (const Answer &answer : bench.answers) {
        bench.check(answer.status == 4, "access %d answered status %d", answer.number, answer.status);
        bench.check(answer.sys_cycle - answer.start_cycle <= 2, "bus error took %llu cycles",
                    (unsigned long long)(answer.sys_cycle - answer.start_cycle));
    }
    bench.check(bench.executions.empty(), "an access reached a target in reset");
}

// Bad input: the target reset is never asserted, so the access hangs
static void test_reset_during_access(BridgeBench &bench, bool bad) {
    bench.start();
    int number = 0;
    for (int trial = 0; trial < 60; trial++) {
        bench.hang = true;
        bench.queue.push_back(Request{true, 0x0030, uint32_t(0xAB00 + trial), number++});
        bench.run_sys(3 + trial % 17);
        uint64_t asserted = bench.now_ps;
        if (!bad) {
            bench.dut->rst_target = 1;
            bench.dut->eval();
        }
        bool ended = bench.wait_answers(size_t(number), 100);
        if (!bench.check(ended, "access %d did not end after the target reset", trial))
            return;
        const Answer &answer = bench.answers.back();
        bench.check(answer.status == 4, "access %d ended with status %d", trial, answer.status);
        bench.hang = false;
        bench.run_sys(5 + trial % 7);
        bench.release_target = true;
        bench.run_sys(100);
        for (const Execution &execution : bench.executions)
            bench.check(execution.time_ps < asserted, "access executed after the target reset was released");
        bench.executions.clear();
    }
    printf("  60 resets during an access ended with bus error and nothing executed afterwards\n");

    printf("  reset asserted while the answer is on its way back\n");
    for (int trial = 0; trial < 40; trial++) {
        bench.hang = false;
        bench.latency = 0;
        bench.queue.push_back(Request{true, 0x0031, uint32_t(trial), number++});
        bench.run_sys(4 + trial % 8);
        bench.dut->rst_target = 1;
        bench.dut->eval();
        bench.check(bench.wait_answers(size_t(number), 100), "access did not end");
        bench.run_sys(10);
        bench.release_target = true;
        bench.run_sys(60);
        int status = bench.answers.back().status;
        bench.check(status == 0 || status == 4, "access ended with status %d", status);
        bench.check(bench.executions.size() <= 1, "access executed %zu times", bench.executions.size());
        if (status == 0)
            bench.check(bench.executions.size() == 1, "access answered ok but not executed");
        bench.executions.clear();
    }
}

// Bad input: the target reset is never released
static void test_first_cycle_after_reset(BridgeBench &bench, bool bad) {
    bench.start();
    bench.back_to_back = true;
    bench.latency = 1;
    int number = 0;
    for (int trial = 0; trial < 30; trial++) {
        bench.dut->rst_target = 1;
        bench.run_sys(10);
        for (int index = 0; index < 40; index++)
            bench.queue.push_back(Request{true, uint32_t(0x0040 + index), uint32_t(trial * 100 + index), number++});
        bench.executions.clear();
        size_t base = bench.answers.size();
        bench.run_sys(3 + trial % 5);
        if (!bad)
            bench.release_target = true;
        bench.check(bench.wait_answers(base + 40, 20000), "accesses around the release did not finish");
        // Every access is answered at once with bus error until the reset is seen released, then executed once
        bool executing = false;
        size_t executed = 0;
        for (size_t index = base; index < bench.answers.size(); index++) {
            const Answer &answer = bench.answers[index];
            uint32_t data = uint32_t(trial * 100 + (answer.number - int(bench.answers[base].number)));
            int copies = 0;
            for (const Execution &execution : bench.executions)
                copies += execution.data == data;
            if (answer.status == 0) {
                executing = true;
                executed++;
                bench.check(copies == 1, "access %d answered ok and executed %d times", answer.number, copies);
            } else {
                bench.check(!executing && answer.status == 4, "access %d answered %d after executions began",
                            answer.number, answer.status);
                bench.check(copies == 0, "access %d answered bus error but executed", answer.number);
            }
        }
        bench.check(executed == bench.executions.size(), "%zu executions for %zu ok answers",
                    bench.executions.size(), executed);
        bench.check(executing, "no access executed after the release");
    }
    printf("  30 releases: errors until the release is seen, then every access executed once\n");
}

// Bad input: the target keeps returning the value of an earlier trial
static void test_sys_reset_during_access(BridgeBench &bench, bool bad) {
    bench.start();
    int number = 0;
    for (int trial = 0; trial < 30; trial++) {
        bench.latency = 20 + trial % 9;
        bench.queue.push_back(Request{false, 0x0050, 0, number++});
        bench.run_sys(6 + trial % 5);
        bench.dut->rst_sys = 1;
        bench.dut->eval();
        bench.run_sys(2);
        bench.release_sys = true;
        bench.run_sys(1);
        if (!bad)
            bench.registers[0x51] = 0x1000u + trial;
        bench.queue.push_back(Request{false, 0x0051, 0, number++});
        size_t before = bench.answers.size();
        bench.check(bench.wait_answers(before + 1, 500), "access after a sys reset did not finish");
        if (bench.answers.size() > before) {
            const Answer &answer = bench.answers.back();
            bench.check(answer.number == number - 1 && answer.status == 0 &&
                            answer.data == ((0x1000u + trial) ^ 0x5A000000u),
                        "access after a sys reset got %08x status %d", answer.data, answer.status);
        }
        bench.run_sys(50);
    }
    printf("  30 sys resets during an access, the next access answered with its own data\n");
}

// Bad input: the target model executes a cut access once more after the release
static void test_reset_around_raise(BridgeBench &bench, bool bad) {
    bench.start();
    bench.back_to_back = true;
    bench.latency = 0;
    int number = 0;
    int cut = 0;
    for (int trial = 0; trial < 400; trial++) {
        // Cut a back-to-back burst with the target reset, at a time that moves by 1.237 ns a trial, so that
        // over the trials it asserts in every sys clock around the raise of a request
        size_t base = bench.answers.size();
        for (int index = 0; index < 11; index++)
            bench.queue.push_back(Request{true, uint32_t(0x0070 + index), uint32_t(trial * 16 + index), number++});
        bench.run_sys(3 + trial % 97);
        uint64_t assert_ps = bench.now_ps + (uint64_t(trial) * 1237) % 8000;
        while (bench.now_ps < assert_ps)
            bench.step();
        bench.dut->rst_target = 1;
        bench.dut->eval();
        if (!bench.check(bench.wait_answers(base + 11, 2000), "trial %d: burst did not end after the reset", trial))
            return;
        bench.run_sys(2 + trial % 5);
        size_t executed = bench.executions.size();
        bench.release_target = true;
        bench.run_sys(40);
        if (bad && trial == 200)
            bench.executions.push_back(Execution{true, 0x0070, uint32_t(trial * 16), bench.now_ps});
        bench.check(bench.executions.size() == executed, "trial %d: %zu accesses executed after the release", trial,
                    bench.executions.size() - executed);

        // An access answered ok executed once; one cut by the reset executed at most once
        for (size_t index = base; index < bench.answers.size(); index++) {
            const Answer &answer = bench.answers[index];
            uint32_t data = uint32_t(trial * 16 + (answer.number - bench.answers[base].number));
            int copies = 0;
            for (const Execution &execution : bench.executions)
                copies += execution.data == data;
            if (answer.status == 0)
                bench.check(copies == 1, "trial %d: access %d answered ok and executed %d times", trial,
                            answer.number, copies);
            else if (bench.check(answer.status == 4, "trial %d: access %d answered status %d", trial, answer.number,
                                 answer.status))
                bench.check(copies <= 1, "trial %d: access %d executed %d times", trial, answer.number, copies);
        }
        cut += bench.answers.back().status == 4;
        bench.executions.clear();
    }
    bench.check(cut == 400, "%d of 400 bursts ended with bus error", cut);
    printf("  400 bursts cut by the target reset across the request raise, nothing executed after a release\n");
}

// Bad input: the master changes the address while it waits for ready, which the bridge's assertion catches
static void test_master_protocol(BridgeBench &bench, bool bad) {
    bench.start();
    bench.latency = 8;
    bench.queue.push_back(Request{true, 0x0060, 0x1234, 0});
    bench.run_sys(6);
    if (bad) {
        bench.dut->bus_address = 0x0061;
        bench.dut->eval();
    }
    bench.check(bench.wait_answers(1, 300), "access did not finish");
    bench.check(bench.answers.size() == 1 && bench.answers[0].status == 0, "access failed");
}

struct Test {
    const char *name;
    void (*run)(BridgeBench &, bool);
};

static const Test TESTS[] = {
    {"bridge_basic", test_basic},
    {"bridge_target_in_reset", test_target_in_reset},
    {"bridge_reset_during_access", test_reset_during_access},
    {"bridge_first_cycle_after_reset", test_first_cycle_after_reset},
    {"bridge_sys_reset_during_access", test_sys_reset_during_access},
    {"bridge_reset_around_raise", test_reset_around_raise},
    {"bridge_master_protocol", test_master_protocol},
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        printf("usage: %s <test|list> [--bad] [--target-half-ps N]\n", argv[0]);
        return 2;
    }
    std::string name = argv[1];
    bool bad = false;
    uint64_t target_half = 6110;
    for (int index = 2; index < argc; index++) {
        std::string argument = argv[index];
        if (argument == "--bad")
            bad = true;
        else if (argument == "--target-half-ps" && index + 1 < argc)
            target_half = std::strtoull(argv[++index], nullptr, 10);
    }
    if (name == "list") {
        for (const Test &test : TESTS)
            printf("%s\n", test.name);
        return 0;
    }
    for (const Test &test : TESTS) {
        if (name != test.name)
            continue;
        printf("%s, target half period %llu ps%s\n", test.name, (unsigned long long)target_half,
               bad ? " (bad input)" : "");
        BridgeBench bench;
        bench.target_half = target_half;
        try {
            test.run(bench, bad);
        } catch (const std::exception &error) {
            bench.check(false, "stopped: %s", error.what());
        }
        printf("%s %s: %d failure(s)\n", bench.failures ? "FAIL" : "PASS", test.name, bench.failures);
        return bench.failures ? 1 : 0;
    }
    printf("unknown test %s\n", name.c_str());
    return 2;
}
